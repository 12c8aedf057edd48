.. ----------------------------------------------------------------------------
.. top-gatesim-1.rst  Gate-level runs of the top from power-up fills
.. ----------------------------------------------------------------------------

=======================================================================
top-gatesim-1: the slice checks against a two-state power-up of the top
=======================================================================

Run ``signoff run signoff/ballast_kvp.toml --only lock,design,gatesim --out build/signoff/gatesim -j 2`` and the same
with ``--only lock,design,bench --out build/signoff/bench`` at commit 82bec24, 2 jobs. The synthesized netlist is the
one ``make top-synth`` wrote at that commit on the routed slice's views. It is identical, byte for byte, to the
synthesized netlist of top-route-6 (25,446 cells, 10,163 registers), because no file of the top's own RTL changed.
The final netlist is therefore that of top-route-6 (ba6ff6c), used as it stands. The figures before are those of
top-route-6's sign-off run.

1 Cause
=======

Every gate-level run of top-route-6 stopped at the first rising edge of ``clk``, 0.472 ns into the run, before any
reset had reached the slices. The sign-off command starts each run from three random fills and from all ones, in two
states. At the top the slices are simulated as RTL with their assertions, beside the top's netlist::

  [0] %Error: kvp_egress_gearbox.sv:222: Assertion failed in kvp_tb.dut.u_u_slice_0.u_egress_gearbox.held_lanes_match_count: 'assert' failed.

The runs that start from the third random fill stopped at ``text_limit`` in the get fanout instead, at the same edge.
The same netlist from a fill of zeros passes test=fence (2,625 cycles), so the netlist itself is not at fault.

The reset reaches a slice through registers without a reset, by design: the top's copy for each slice
(``slice_rst_n``), and the copies in the parser and the reply path (``reset_n``). The assertions were guarded by
``disable iff (rst_n !== 1'b1)``, which holds them off while those copies are unknown in a four-state start. In a
two-state start the copies hold 0 or 1 instead, and where they hold 1 the checks read state that no reset has reached.
The cause is therefore the power-up value of unreset registers reaching the assertions, not a fault of the RTL's
function, of the netlist or of the bench. The simulator's two-state mode with a random fill of the top shows it on the
synthesized netlist (test=fence, first random fill, slice 0)::

  trace 0.472 ns edge 1: port rst_n 0 core_sync 0 slice0.rst_n 1 reply.reset_n 0 parser.reset_n 1 held_bytes 12 held_lanes e255b377e7c0fb3d
  ERROR: rtl/slice/kvp_get_fanout.sv:1057: [ProcAssertFail] concurrent assertion failed
         Time: 472  Scope: kvp_tb.dut.u_u_slice_0.u_reply_path.u_get_fanout.no_early_done
  trace 1.416 ns edge 2: port rst_n 0 core_sync 0 slice0.rst_n 0 reply.reset_n 1 parser.reset_n 1 held_bytes 12 held_lanes e255b377e7c0fb3d
  trace 2.360 ns edge 3: port rst_n 0 core_sync 0 slice0.rst_n 0 reply.reset_n 0 parser.reset_n 0 held_bytes 0 held_lanes 0000000000000000

The reply path's copy reads 0 at the first edge and 1 at the second, both power-up values, so a check that starts
after a single low edge is not enough. The three fills gave 3, 14 and 7 failing assertions, all at 0.472 ns. The whole
RTL in the same mode fails the same way (17, 19 and 7 failures and 80 from all ones, ``held_lanes_match_count`` among
them), and so does the new unit test below on the RTL before the fix::

  [1000] %Error: kvp_egress_gearbox.sv:222: Assertion failed in tb_slice_start.u_dut.u_egress_gearbox.held_lanes_match_count: 'assert' failed.

The state before a reset has acted is free. The interface specification, section 6, defines the ports only from the
third rising edge of ``clk`` after ``rst_n`` falls, and the engine's state before that edge is lost.

2 Fix
=====

Each of the seven units with assertions (the two gearboxes, the lookup port, the response assembler, the value
gather, the get fanout and the slice itself) keeps two two-state bits beside its checks: ``rst_n`` at the last two
edges, and ``checks_on``, set at the third edge in a row with ``rst_n`` low. Every assertion is now disabled while
``rst_n !== 1'b1 || !checks_on``. A two-state bit starts at 0 in every simulator. A run of power-up values on a unit's
copy of ``rst_n`` is at most three edges long (the synchronizer's last stage where its asynchronous clear has not yet
acted, the top's copy and the unit's own), so three low edges in a row that end in a power-up value leave only real
lows after them. After the first reset the checks stay armed through later resets of any length.

Only the checks read the bits. Synthesis of the slice at aed90ad and at 82bec24 gives the same netlist byte for byte
(79,240 cells, 27,388 registers, -204.9 ps), and its register record lists ``checks_on`` and ``reset_edges`` as
removed, unused. The slice's routed views therefore still stand for this RTL.

The unit test ``tb_slice_start`` (``tests/unit/lanes``) holds the slice's ``rst_n`` high at the first edge, as the
top's copy may show it, resets the slice for eight edges and runs forty idle ones. ``run.sh`` builds it with
``--x-initial unique`` and runs it from three random fills and from all ones. It failed in all four at 2a24d18 and
passes at 82bec24. With the held lane mask reset to 1 instead of 0 in a copy of the egress gearbox, it fails right
after the release in all four starts, so the checks are armed once the reset has acted::

  [10000] %Error: kvp_egress_gearbox.sv:234: Assertion failed in tb_slice_start.u_dut.u_egress_gearbox.held_lanes_match_count: 'assert' failed.

3 Result
========

The gate-level runs before and after are compared below. Each run counts as passed only from all four starts.

==============================  ==========================================  ==========================================
Item                            top-route-6 (ba6ff6c)                       top-gatesim-1 (82bec24)
==============================  ==========================================  ==========================================
runs passing, synthesized       0 of 10                                     10 of 11
runs passing, final             0 of 10                                     10 of 11
first failure                   ``held_lanes_match_count`` or               workload byte rate, 15.761 of 16 bytes per
                                ``text_limit`` at 0.472 ns                  cycle on slice 0 at cycle 3,545
test=virus                      not in the bench yet                        passes on both netlists from every start
check verdict                   FAIL                                        OPEN (the workload's listed miss)
==============================  ==========================================  ==========================================

The sign-off command reports::

  OPEN  gatesim      20 of 22 items passed, 671 s
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 3545: slice 0 took 15.761 bytes per cycle, below 16
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 3545: slice 0 took 15.761 bytes per cycle, below 16

The workload's miss is that of the RTL bench, with the same figures. The virus run prints the same figures on both
netlists and from every start as on the RTL: 0.5043 keys and 15.714 bytes per cycle for the slowest slice, a steady
state of 2,336 cycles from 415.4 to 2,618.2 ns, and 3,495 cycles in all. The bench on the RTL is unchanged, 14 of 15
items with the workload's byte rate open, and ``design`` passes 14 of 14. The unit benches pass (reply path with its
lint, the eight lane tests and the top's), and the four-state start-up run passes. The parser's unit test fails only
its two listed rate checks, as before, on RTL that this change does not touch. The simulator's two-state runs of
test=fence on the synthesized netlist pass from all four fills after the fix (2,602 cycles).

The hand-written mutants of the lane tests (``tests/unit/lanes/mutants.sh``) are all killed, 27 of 27, among them
the four of the egress gearbox. Those of the reply path (``make -C tests/unit/reply mutants``) are killed 10 of 10,
among them ``early_done`` and ``pending_over``. That script still ends with an error, because the edit of its
``crlf_swapped`` mutant no longer matches the response assembler's text. The same line stands at aed90ad, so the
mutant was stale before this change, and it was not mended here. The gate-level check was run a second time on the
record's commit (5f6310c), with the new pending rows, and gave the same 20 of 22 items, OPEN.

4 Not checked
=============

The power and IR checks were not run on the virus activity. Coverage, mutants and the rest of the sign-off command
were not run. The slice's own sign-off run was not repeated on this RTL, although its netlist is unchanged.

The simulator's two-state runs of the whole RTL of the top, after the fix, pass test=fence from the third random fill
but fail from the first two and from all ones on the bench's port rule: ``ingress0_tready`` is high at the third edge
of the power-up reset. In those runs the RTL synchronizer's asynchronous clear does not act at time 0, so its output
holds a power-up value for one more edge. The sign-off command's netlist runs clear the synchronizer at power-on, and
it never starts the RTL from a random fill, so this was not pursued further.
