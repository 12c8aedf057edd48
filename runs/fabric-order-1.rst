.. ----------------------------------------------------------------------------
.. fabric-order-1.rst  Workload rates under the fabric's serving orders
.. ----------------------------------------------------------------------------

======================================================================
fabric-order-1: key rate and line rate against the fabric's behaviour
======================================================================

Run with ``JOBS=4 scripts/fabric_order.sh`` at commit d9c5693, whose bench is that of 2afba6f and whose RTL is the
frozen RTL. The script builds the bench with Verilator as the sign-off bench check does and runs test=workload for
every serving order of the bench's memory fabric (settings value_order 0, 1 and 2) at first-beat edges 0, 2, 3, 4 and 6
(setting value_first_edge), seeds 1, 2 and 3. The edge is counted from the edge that takes the hit's lookup response,
0 being that edge. Each run also prints the earliest edge that it measured (FIGURE value_first_edge_min), and the
script fails unless that equals the setting. Every run did.

1 Cause
=======

The specification stated the line rate for the testbench's fabric alone, which serves the slices of a row in turn with
the first beat at the second edge, and the key rate with no condition on the fabric. The interface allows any order
among a row's slices and a first beat from the edge that takes the lookup response.

2 Case
======

The case is test=workload (specification, section 5, case 6): keys of 6 to 16 bytes, each at the end of a 31-byte
slot of line, 7 hits in 16 lookups, values of 1 to 16 bytes, 8 connections a slice, packets of 1,536 bytes, every slice
offered line rate and egress always ready. The bench's hash engine answers at the 49th edge after the edge that takes
a key's last request beat, one edge later than the integration notes allow. The committed case measures packets 4 to
28 of each slice, 2,304 cycles. The script also builds the same traffic with 32 packets a connection instead of 4
(``build_workload(packets_per_conn=32)`` of the case generator) and measures packets 4 to 244, 23,040 cycles. That
file stays in the build folder.

3 Results
=========

The table gives the slowest slice's keys and bytes per cycle and the share of cycles with value{c}_rready low on the
row where it is larger, as ranges over the three seeds, for the long case (23,040 cycles) and the committed one (2,304
cycles). In turn and oldest first draw nothing at random, so their seeds agree.

============  ====  ================  ================  =============  ================  ================  =============
Order         Edge  Keys, long        Bytes, long       Low, long      Keys, short       Bytes, short      Low, short
============  ====  ================  ================  =============  ================  ================  =============
in turn       0     0.5160            16.000            9.7%           0.5156            16.000            9.4%
in turn       2     0.5160            16.000            9.0%           0.5156            16.000            8.7%
in turn       3     0.5160            16.000            5.1%           0.5156            16.000            5.3%
in turn       4     0.5160            16.000            0.0%           0.5156            16.000            0.0%
in turn       6     0.5160            16.000            0.0%           0.5156            16.000            0.0%
oldest first  0     0.5160            16.000            9.7%           0.5156            16.000            9.6%
oldest first  2     0.5160            16.000            8.9%           0.5156            16.000            8.6%
oldest first  3     0.5160            16.000            4.9%           0.5156            16.000            5.1%
oldest first  4     0.5160            16.000            0.0%           0.5156            16.000            0.0%
oldest first  6     0.5160            16.000            0.0%           0.5156            16.000            0.0%
at random     0     0.4765 to 0.4815  14.776 to 14.931  14.6 to 14.9%  0.4457 to 0.4646  13.900 to 14.559  14.3 to 15.8%
at random     2     0.4837 to 0.4908  15.001 to 15.219  13.4 to 13.5%  0.4753 to 0.4861  14.811 to 15.108  13.3 to 14.0%
at random     3     0.4886 to 0.4966  15.151 to 15.401  12.5 to 12.8%  0.4846 to 0.5006  15.127 to 15.574  10.7 to 11.6%
at random     4     0.5035 to 0.5068  15.613 to 15.729  5.2 to 7.2%    0.5156            16.000            0.7 to 0.9%
at random     6     0.5046 to 0.5127  15.648 to 15.903  3.4 to 6.2%    0.5156            16.000            0.6 to 2.3%
============  ====  ================  ================  =============  ================  ================  =============

The documents give the long case's figures (integration notes, section 4). The committed workload's window is too short
to show the loss of the random order at the fourth and sixth edges. Those runs pass there and fail at 23,040 cycles on
bytes per cycle, with 4 to 8 errors each, such as ``slice 4 took 15.729 bytes per cycle, below 16``. Every random run
at edges 0 to 3 fails on bytes per cycle and all but one (the committed case at edge 3, seed 1) on keys per cycle as
well. The script reports each run's verdict beside its figures.

4 Bench change
==============

The fabric settings are read like the bench's other settings, and the defaults (value_order 0, value_first_edge 2) give
the fabric as it was. All twelve sign-off runs, built as above, print the same lines as at ccc13fa, apart from the new
rready and first-edge lines of test=workload. A first version queued a hit's value only in the lookup block, and
Verilator ran the fabric's block first at the same edge, so setting 0 gave first beats at edge 1 (FIGURE
value_first_edge_min 1). The fabric now takes a hit answered at the current edge from the answer queue when the lookup
block has not yet queued it, and edge 0 measures 0 in Verilator and in the simulator of tools/ (one run, oldest first,
9.6% rready low as in Verilator).

5 Again on the RTL of the cut-key mend
======================================

The script was run again, unchanged, at 0c1160a, whose slice resumes a key cut by a packet end (``JOBS=3``, 4.5
minutes). Every row of the long case gave the same figures as the table above, and the committed case the same as
before; the same 24 runs at random order failed the bench on the rates.

6 Not checked
=============

* Values of more than 64 bytes. Every value of the workload takes one beat, so whole values oldest first and beats
  oldest first are the same here, and the in-turn order was not measured with values of several beats.
* First beats at edges 1 and 5 and later than 6, and a random order that favours no slice but is not uniform.
* The virus, value_bound, misses and linerate runs under the other orders, and the hash engine's 48-edge round trip.
* Gate-level runs of the new settings.

The sign-off bench check (``make bench-top``) passes at d9c5693 with 16 of 16 items, and notes that the twelve runs
took 52 s, over its 40 s. The same twelve runs took 40.2 s of processor time at ccc13fa and 38.7 s with the new
settings, run directly on the same loaded machine, so the excess is the machine's load and not the change. The check
now also lists the new figures of test=workload (bench_value_rready_low_pct 8.7, bench_value_first_edge_min 2).
