..
   ----------------------------------------------------------------------------
   integration.rst  Notes for the blocks around Ballast-KVP
   ----------------------------------------------------------------------------

==============================
Ballast-KVP integration notes
==============================

1 Neighbours
============

Ballast-KVP sits between the NIC's classifier and packet builder on the west side, the hash engine and the memory
fabric on the north side, and host DMA and the host's APB on the south side. Each neighbour has a contract with
Ballast-KVP, and the notes below give what each must do and what it can rely on. The ports and their exact behaviour
are in the interface specification, and the external delays of each interface in the specification, section 7.

The neighbours and their ports are listed below.

==============  ======================================  =====
Neighbour       Ports                                   Clock
==============  ======================================  =====
classifier      ingress0_*, ingress1_*, ingress_credit  clk
packet builder  egress0_*, egress1_*                    clk
hash engine     lookup_*                                clk
memory fabric   value0_*, value1_*                      clk
host DMA        punt_*                                  clk
host            apb_*                                   pclk
==============  ======================================  =====

2 Classifier
============

2.1 Streams and rows
--------------------

Stream r carries only the packets of row r, which holds slices 4r to 4r+3, so `tdest[2]` must equal r on every beat of
`ingress{r}`. `tdest` names the slice and `tid` the connection within it. Beats of packets for different slices may
interleave on a stream, but the packets of one slice must arrive whole and in order. `tkeep` is contiguous from byte 0
and holds at least one byte.

2.2 Credits
-----------

The classifier keeps a credit count for each of the eight slices. The count is 4 after a reset, a beat for slice s
spends one credit of slice s, and each cycle in which `ingress_credit[s]` is high returns one. A beat is sent only
when its slice has a credit and `ingress{r}_tready` is high. With credits the ready signal stays high outside a reset,
so the stream never stalls for a slice that is busy.

The classifier takes the core reset `rst_n`. While it is low Ballast-KVP returns no credit, and when it is released
the classifier sets every count back to 4, whatever pulses it saw before. The beats in the ingress buffers are lost
with the reset, and the rest of a packet that the reset cut is not sent. The first beat for a slice after the release
starts a packet.

2.3 Open flag
-------------

The classifier sets `tuser` on the first packet of a newly opened connection. The flag clears the connection's parse
state, carried bytes, sequence number and fence before the packet is parsed, so the new connection starts with
sequence number 0. A connection index may be reused only after every reply and punted command of the old connection
has left the egress and punt ports and every fence clear that the host wrote for it has completed. A clear lifts any
fence that holds its sequence number, so a late clear of the old connection could lift a fence of the new one. Ballast-KVP does not define the framing of an old reply that is still open when
the flag arrives.

3 Hash engine
=============

Each slice has its own request and response channel. A key arrives as ceil(length/16) request beats, with 16 bytes in
every beat but the last and `lookup_req_last` on the last. The hash engine must answer each key exactly once, in
request order per slice, with one response per cycle at most. The response has no ready, and Ballast-KVP takes it in
any cycle. A slice never has more than 28 keys awaiting a response, so the hash engine needs no more than 28 responses
of buffering per slice.

The key rate of 0.5 keys per cycle per slice rests on a round trip of at most 48 cycles, counted from the rising edge of
`clk` that takes a key's last request beat to the edge that takes its response, so `lookup_rsp_valid` is high in the
cycle after the 47th edge, and on a memory fabric that serves the values as section 4 requires. A slice then issues up
to 28 keys every 52 cycles (0.538 keys per cycle), and each cycle more lowers the key rate in proportion once all 28
entries are in use (specification, section 8.2).

4 Memory fabric
===============

Value channel c carries only the values of row c's slices. Every value read for slice s uses read ID s, and the fabric
returns the values of one slice in the order of that slice's hits. A hit of length L returns ceil(max(L,1)/64) beats,
the data from byte 0, the last beat partial and `rlast` on it, so a value of length 0 still takes one beat. A nonzero
`rresp` marks the beat as an error. The data is still forwarded, and the reply carries the error on its last beat.

The key rate and the line rate of the specification, section 8.1, hold when the fabric does all of the following:

* It serves the slices of a row in turn, one beat at a time among the slices that have a value due, or it sends whole
  values oldest first, by the edge that took their lookup responses, with slices answered at the same edge taken in
  turn.
* It offers each hit's first beat so that it can be taken no later than the sixth rising edge of `clk` after the edge
  that takes the hit's lookup response. The earliest edge that the interface allows, the one that takes the response
  (interface specification, section 1.5), keeps both rates.
* It offers a beat in every cycle in which a value is due.

Values of different slices of a row may also interleave in any other order, which the interface accepts at a lower
rate. The table below gives the slowest slice of the workload (specification, section 5, case 6) over 23,040 cycles,
with three seeds for each order and edge (fabric-order-1 in the table of runs). At random means that the fabric picks
at random among the row's slices that have a value due. The edge is counted from the one that takes the lookup
response, and the last column gives the share of the cycles in which `value{c}_rready` is low, on the row where that
share is larger.

=======================  =================================  ================  ================  ===================
Order                    Hit's first beat taken at          Keys per cycle    Bytes per cycle   value{c}_rready low
=======================  =================================  ================  ================  ===================
in turn or oldest first  the response's edge                0.5160            16.000            9.7%
in turn or oldest first  the second edge after it           0.5160            16.000            8.9 to 9.0%
in turn or oldest first  the third edge after it            0.5160            16.000            4.9 to 5.1%
in turn or oldest first  the fourth or sixth edge after it  0.5160            16.000            0.0%
at random                the response's edge                0.4765 to 0.4815  14.776 to 14.931  14.6 to 14.9%
at random                the second edge after it           0.4837 to 0.4908  15.001 to 15.219  13.4 to 13.5%
at random                the third edge after it            0.4886 to 0.4966  15.151 to 15.401  12.5 to 12.8%
at random                the fourth edge after it           0.5035 to 0.5068  15.613 to 15.729  5.2 to 7.2%
at random                the sixth edge after it            0.5046 to 0.5127  15.648 to 15.903  3.4 to 6.2%
=======================  =================================  ================  ================  ===================

With the slices taken at random, no edge that was measured keeps the line rate, and the key rate holds at the fourth
and sixth edges only. First beats later than the sixth edge were not measured.

`value{c}_rready` falls when a slice of the row cannot take a beat. That happens when the slice's reorder buffer is full
and its head reply waits for egress, so back-pressure from the packet builder can hold a whole row's value channel, and
while a beat that reached its slice before the slice held the hit's length waits there (interface specification, section
1.5).

5 Shared core reset
===================

The hash engine, and the memory fabric's read path that serves Ballast-KVP, share `rst_n` with it. No lookup response
or value beat that belongs to a request from before a core reset may arrive after it, because Ballast-KVP has
forgotten the request and would match the beat to a new one. The classifier takes the same reset for its credits
(section 2.2).

A core reset ends every reply and punted command that is still in Ballast-KVP. A packet cut this way ends without
`tlast`, so the packet builder and host DMA discard any open packet of Ballast-KVP when `rst_n` falls. After the reset
every connection starts from sequence number 0 without a fence. The APB registers keep their values.

6 Packet builder
================

Each egress stream carries the replies of its row. A reply is one packet, framed by `tlast`, with `tid` holding the
slice in bits 8 to 6 and the connection in bits 5 to 0. Replies of different connections interleave beat by beat,
because the value blocks of a slice leave in lookup order whatever their connection, and a reply's `END` leaves only
when its line has ended. The packet builder therefore reassembles replies by `tid`. Within one `tid` the beats stay in
order and a beat never holds bytes of two replies.

`tuser[15:0]` holds the command's sequence number on every beat. The packet builder orders Ballast-KVP's replies and
the host's replies of one connection by it, since punted commands and replies leave on different ports. `tuser[16]` is
the error flag and is meaningful on the `tlast` beat only. When it is set the reply holds data from a value read that
failed, and the packet builder can close the connection.

7 Host DMA and the host
=======================

7.1 Punt port
-------------

The punt port carries the punted commands of both rows, one command per packet, with `tid` holding the slice and
connection and `tuser` the sequence number. A beat holds at most 32 bytes, from byte 0, so `tkeep[63:32]` is always 0.
Punted commands of different connections interleave, and the beats of one connection stay in order. The port carries
at most 32 bytes per cycle for all eight slices together, and a burst of storage commands is limited to that rate.

A punted command fences its connection. While the fence stands, every command on that connection is punted, `get`
included, so the host sees every command of the connection until it lifts the fence.

7.2 Fence clear
---------------

When the host has completed a punted command, it lifts the fence with the APB sequence below. The write names the
slice in bits 26 to 24, the connection in bits 21 to 16 and the completed sequence number in bits 15 to 0. For slice
5, connection 9 and sequence number 0x0123 the value is 0x05090123.

====  =========================  ===================================================================================
Step  Transfer                   Expected result
====  =========================  ===================================================================================
1     read FENCE_STATUS (0x014)  repeat until busy (bit 0) is 0, and keep completed (bits 31 to 16)
2     write FENCE_CLEAR (0x010)  pslverr 0. A pslverr of 1 means that a clear was still busy, so return to step 1.
3     read FENCE_STATUS (0x014)  repeat until busy is 0 and completed is one more than in step 1, then read lifted
                                 (bit 1) and dropped (bit 2)
====  =========================  ===================================================================================

The answers in step 3 are read as follows.

======  =======  ===================================================================================================
lifted  dropped  Meaning
======  =======  ===================================================================================================
1       0        the fence stood with that sequence number and is lifted
0       0        nothing changed, because a later punted command of the connection holds the fence, or no fence
                 stood
0       1        a core reset dropped the clear, and the reset removed every fence anyway
======  =======  ===================================================================================================

A clear is harmless to repeat. When a later punted command already holds the fence, the clear changes nothing, and the
host lifts the fence with the later command's sequence number once that command is complete. After an APB reset the
status of a clear in flight is lost, so the host writes the clear again. The registers take a transfer from the cycle
after the third rising edge of `pclk` that follows the release of `presetn`.

8 Test access
=============

Ballast-KVP has 73 scan inputs and 73 scan outputs: 8 for each slice (bits 8s to 8s+7), 8 for the top's core clock
domain (bits 64 to 71) and 1 for the APB domain (bit 72). Each slice's 8 pin pairs lead through a spreader and an XOR
compactor to 32 internal chains of 855 or 856 registers (the specification, section 12.2), so a slice load takes 856
shift cycles. No chain holds more than 1,200 registers. In shift mode `scan_en` and `test_mode` are 1, the chains shift
at 100 MHz on `clk` and `pclk`, and `test_mode` drives the resets straight from their pins, past the synchronizers.

9 Hand-off views
================

9.1 Views and their runs
------------------------

``make handoff`` writes the views for chip integration into ``build/handoff`` from the final databases of both levels
and their sign-off runs. It builds no layout. Its inputs are named by make variables (``TOP_FINAL``, ``SLICE_FINAL``,
``TOP_SIGNOFF``, ``SLICE_SIGNOFF`` and ``SLICE_POWER_SIGNOFF``), and a missing input stops it with that input's name.
The folder holds ``views.rst``, which lists every file with its size, checksum, run and source.

The present views come from the top of top-route-12 (commit 9ef2537) and the slice of slice-route-3 (commit 2b61c36),
with the sign-off run of each level on those databases. The slice's power and IR come from a run of those two checks
alone on the same slice database, because the slice's later whole run was stopped before it wrote its report. Every figure below will be produced again from the final runs.

The views are listed below with the way each is made.

==========================  ==================================  =================================================
View                        Files                               Made by
==========================  ==================================  =================================================
top GDS, merged             top/ballast_kvp.gds                 the flow's merge of the top's final DEF with the
                                                                cells' and the slice's GDS, as the top's sign-off
                                                                run read it
top GDS, slice abstracts    top/ballast_kvp_abstract.gds        the merged GDS with each slice's layout replaced
                                                                by the outline, pins and pin labels of its LEF
slice GDS                   slice/kvp_slice.gds                 the flow's merge of the slice's final DEF with the
                                                                cells' GDS, the SRAMs left empty
LEF                         top/ballast_kvp.lef,                abstract of the final database, every layer in
                            slice/kvp_slice.lef                 use blocked over the whole die
Liberty                     LEVEL_SS.lib, LEVEL_TT.lib,         a session of one corner's libraries alone, on the
                            LEVEL_FF.lib                        final database with its extraction, port drivers
                                                                left out; the top's on the sign-off extraction,
                                                                the slice's on the flow's, by the slice's flow
netlist                     top/ballast_kvp.v,                  the flow's final netlist
                            slice/kvp_slice.v
SPEF                        LEVEL_SS.spef, LEVEL_TT.spef,       the sign-off run's extraction of each level
                            LEVEL_FF.spef
SDC                         LEVEL_func.sdc, LEVEL_shift.sdc     the project's constraints of each mode, read in a
                                                                session of its own on the final database with the
                                                                SS extraction and written out, each port budget
                                                                referred to a register at the mean clock arrival
timing reports              ``timing/LEVEL/MODE/CORNER/*.rpt``  the sign-off run's reports of setup, hold, slew,
                                                                capacitance, fanout, pulse width, period and skew
                                                                in modes func and shift at SS, TT and FF
virus activity              power/LEVEL_virus_activity.tcl,     the sign-off run's activity of test=virus over
                            power/LEVEL_virus_run.log           its window (section 9.3), and the run's log
power                       power/virus.rst,                    ``scripts/virus_power.py`` from the sign-off
                            power/LEVEL_instances.tsv           reports, and the power of every instance
IR                          ir/LEVEL_RAIL.voltage.csv,          the sign-off run's voltage at every supply pin,
                            ir/LEVEL_RAIL.png,                  a map of the worst drop per square micron of
                            ir/drop_in_place.rst                each, and ``scripts/ir_in_place.py``'s table
==========================  ==================================  =================================================

LEVEL stands for ballast_kvp or kvp_slice, and RAIL for VDD or VSS. The kit has one set of extraction rules, so the
three SPEF files of a level hold the same extraction. The timing reports, the SPEF and the top's Liberty rest on the
sign-off extraction, which gives the top's wide clock wires three to four times the flow's resistance. The slice's
Liberty was written by the slice's flow on the flow's own extraction.

9.2 Consistency of the views
----------------------------

The top's final DEF and GDS, and the slice's LEF and three Liberty views, carry the checksums that the top's sign-off
report records for its inputs. The slice's final DEF carries the checksum that the slice's power and IR run records.
The slice's GDS was written again from the same DEF after the top's sign-off run had read an earlier copy, so its
checksum differs from the one in that report. ``make handoff`` therefore compares the slice inside the merged top GDS
with the slice's own GDS cell for cell, by the shapes on every layer and the placement of every child, before it
draws the abstract, and stops on any difference. All 200 cells agree for top-route-12 and slice-route-3.

In the merged top GDS, 106 of the 329 cells are second copies of standard cells, named with a suffix ``$1``. They
come in with the slice's GDS and are used only inside the slices.

9.3 Power virus
---------------

The power virus is the bench's run test=virus. The sign-off power run of each level took its activity over the window
below, the steady state shared by every slice. The table is written by ``scripts/virus_power.py`` from the sign-off
reports of top-route-12 (9ef2537) and slice-route-3 (2b61c36).

========================  =======================  =======================
Item                      Top                      Slice
========================  =======================  =======================
workload                  test=virus               test=virus
mode, corner              func, TT                 func, TT
window                    415.4 to 2618.2 ns       415.4 to 2618.2 ns
steady cycles             2336                     2336
run length                3495 cycles, 3347.95 ns  3495 cycles, 3347.95 ns
clock in the run          1059.3 MHz               1059.3 MHz
annotated pins and ports  184,084                  431,398
mean toggles per cycle    0.1882                   0.1288
========================  =======================  =======================

The power that each part drew at that activity is given below, from the same reports.

==============================  ========  ============================================
Part                            Power mW  Source
==============================  ========  ============================================
top total                       579.75    top run, figure power_mw
top's own cells                 29.67     top run, 1,344,884 instances
each of 8 slice instances       68.76     top run, its blocks' power over their count
slice alone                     68.76     slice run, figure power_mw
slice clock                     23.72     slice run, figure clock_power_mw
slice SRAMs (5)                 20.83     slice run, figure macro_power_mw
of which Liberty                14.93     slice run, SRAM instances
of which stated at full access  5.90      slice run, macro power over the Liberty part
==============================  ========  ============================================

The top's run counts each of the eight slice instances at the slice's own 68.76 mW, which the top's sign-off
configuration states, and draws it from the slice's M6 power pins. The slice's run takes the activity of u_slice_0
alone, so the other seven instances are not measured. In the bench the eight slices run within 0.3% of one another in
bytes per cycle. The activity comes from a run without cell delays, so glitch power is left out.

9.4 Static drop
---------------

``ir/drop_in_place.rst`` gives the drop inside each slice instance, the top's drop at its power pins plus the slice's
own, with the top's own cells, at the virus power. The same table stands in the specification, section 11. Every
instance meets the top's 1.6%, the slice's 0.8% and 2.4% in all. The top's own cells drop 2.40% on VDD and 2.72% on
VSS against the top's 1.6%, so the IR target is not met.

Each map shows the worst drop on one rail in every square micron of a level, from dark blue at no drop to dark red at
the level's share of the limit (1.6% for the top, 0.8% for the slice), and dark red also where the drop is higher.
Squares without a supply pin are black, so the slices stand black in the top's map except for the single point at
which the top's table gives each slice's voltage.

9.5 Estimates
-------------

The figures below rest on estimates, and are marked as such wherever they are quoted.

========================  ===============================================================================================
Figure                    Estimate
========================  ===============================================================================================
SRAM timing               The kit ships a typical view only for both SRAMs. It stands in at SS, TT and FF with twice the
                          cell derate (0.90 and 1.10), so every path through an SRAM pin in the timing views, the
                          constraints and the timing reports is an estimate.
SRAM power                Each 256x128 macro counts 1.4 mW and each 64x28 macro 0.3 mW at full access, as the
                          requirements state, added to the Liberty's own power whatever the macro's activity. That is
                          5.90 mW of a slice's 20.83 mW of SRAM power, and 47.2 mW over the design.
slice power at the top    Each slice instance counts 68.76 mW, taken from the slice's own run and stated in the top's
                          configuration, so the top's power and drop rest on it.
virus activity            The virus does not access every SRAM in every cycle (key store 75.5%, reorder buffer 50.0%,
                          parse state 2.0%, line carry 1.2% and 0.9% of the steady cycles, bench-6). The stated SRAM
                          power covers full access whatever the activity.
========================  ===============================================================================================

9.6 Not checked
---------------

The items below were not checked, or were checked only in part.

- Neither level is signed off. The top's run of top-route-12 ends SIGNOFF FAIL. It misses setup (-91.3 ps), hold
  (-65.0 ps at FF), port skew, signal and clock slew and IR drop, and its levels check stays open. The slice's whole
  run of slice-route-3 ends SIGNOFF FAIL on its size, 3 unbuffered scan inputs and the workload's byte rate.
- The slice's DRC and LVS are known only from its whole run recorded in slice-route-3. The later run from which the
  slice's timing reports and extraction were taken was stopped before DRC and wrote no report, and the top's outputs
  in the hand-off hold no DRC report.
- The top's DRC ran on 858 of the die's 4,288 windows, and its 1,005,507 markers in 17 rules that stock blocks
  break too are not judged. The kit has no LVS deck, so the top's LVS traced metal and vias to the cells' pins,
  extracted no device and did not look inside the slices.
- The top's Liberty views leave out those of the top's 15 path exceptions that have -through or -to, so they can be
  too tight on those paths. They were not compared with flat timing.
- The SDC files written here were not read back by the sign-off command.
- The GDS with the slice abstracts was not checked by DRC. It draws no blockages, because the kit's layer map has no
  blockage layer, while the LEF blocks M1 to M6 over each slice.
- The top's voltage table gives one voltage per slice instance and rail, not one per power pin of the slice.
