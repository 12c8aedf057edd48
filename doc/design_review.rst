..
   ----------------------------------------------------------------------------
   design_review.rst  Review findings, fixes and the runs that cover them
   ----------------------------------------------------------------------------

=========================
Ballast-KVP design review
=========================

1 Review
========

Before any design work the plan was reviewed by reviewers who had no part in it and were given only the customer's
requirements and the plan. They worked concrete cases through it and reported the faults that they could show, each
with its failing case. The plan was then fixed. It is now the specification, which holds every fix. A second review
raised six further cases, and a rule was chosen for each. A later change to the architecture is reviewed in the same
way and added here.

The Status column records the result of the covering test or run, naming the run in the table of runs. It reads "not run
yet" until that run has been made.

2 Findings of the first review
==============================

The findings are listed below with the failing case, its severity, the fix and the test or run that covers it.

+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| ID  | Failing case                   | Severity | Fix                             | Covered by         | Status      |
+=====+================================+==========+=================================+====================+=============+
| R1  | A get of keys a and b in slice | high     | Every value read of a slice     | test=fabric        | passes,     |
|     | 0, both hits, with a of 1,000  |          | uses the slice's read ID, so    |                    | bench-2     |
|     | bytes and b of 5,000 bytes.    |          | values return in lookup order.  |                    |             |
|     | With the pending entry as the  |          | The reorder buffer is a ring    |                    |             |
|     | read ID the fabric may return  |          | that the head reply drains, and |                    |             |
|     | b first. b fills the           |          | a long value streams through    |                    |             |
|     | 4,096-byte reorder buffer and  |          | it. An error after the header   |                    |             |
|     | cannot leave before a, so the  |          | is flagged on the reply's last  |                    |             |
|     | row's value lane stops and all |          | egress beat.                    |                    |             |
|     | four slices of the row stall.  |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R2  | One key-store write per key,   | high     | The lookup request takes its    | test=workload key  | passes: no  |
|     | one read for the lookup        |          | key from the token aligner      | rate, and the key- | wait on any |
|     | request and one for a hit's    |          | through a FIFO of flops, so the | store assertion of | of the 12   |
|     | header make 1.25 accesses per  |          | store sees 0.75 accesses per    | rtl-targets on     | runs,       |
|     | cycle at 0.5 keys per cycle    |          | cycle. Every SRAM has a port    | every run          | bench-7     |
|     | and one hit in two. The        |          | budget (specification, section  |                    |             |
|     | single-port store caps the key |          | 6.2).                           |                    |             |
|     | rate at 0.40, and two-row keys |          |                                 |                    |             |
|     | need 2.5 accesses.             |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R3  | With the entry as the value's  | high     | An entry is freed when its      | test=misses        | passes,     |
|     | tag an entry lives 55 to 60    |          | lookup response arrives, and    |                    | bench-2     |
|     | cycles for a hit in column 3.  |          | values are matched by order.    |                    |             |
|     | 24 entries then give 0.40 to   |          | PENDING_ENTRIES is set to 28    |                    |             |
|     | 0.44 keys per cycle, and       |          | from the counted loop           |                    |             |
|     | freeing a miss at its response |          | (specification, section 8.2).   |                    |             |
|     | still gives only 0.47.         |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R4  | A 1,536-byte packet (24 beats) | high     | Beats of packets for different  | test=linerate      | passes:     |
|     | to slice 3 drains at 16 bytes  |          | slices interleave on a stream   |                    | 16.000 B    |
|     | per cycle behind about ten     |          | by tdest, and each slice's      |                    | per cycle   |
|     | beats of buffer. The stream    |          | packets stay whole and in       |                    | into every  |
|     | waits for it and carries about |          | order. The classifier sends     |                    | slice,      |
|     | 24 bytes per cycle, both       |          | against per-slice credits for a |                    | bench-6     |
|     | streams about 48, against the  |          | four-beat ingress buffer, so    |                    |             |
|     | 94 that 800 Gb/s needs.        |          | the ingress lane never stalls.  |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R5  | set k (sequence 10) and set k  | high     | Every punted command fences its | test=fence         | passes,     |
|     | (sequence 11) are punted. The  |          | connection, and the slice       |                    | bench-2     |
|     | host finishes 10 and clears    |          | records the last fencing        |                    |             |
|     | the fence while 11 is still in |          | sequence number. The APB clear  |                    |             |
|     | the punt path, and get k       |          | names slice, connection and the |                    |             |
|     | (sequence 12) returns the      |          | completed sequence number and   |                    |             |
|     | value from before 11. A delete |          | lifts the fence only on a       |                    |             |
|     | k followed by get k returns    |          | match. It crosses by request    |                    |             |
|     | the deleted item.              |          | and acknowledge, so neither     |                    |             |
|     |                                |          | reset alone loses a clear or    |                    |             |
|     |                                |          | invents one.                    |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R6  | rst_n is pulsed while          | high     | A valid bit per connection in   | test=core_reset    | bench       |
|     | connection 9 is 600 bytes into |          | flops, cleared by the core      | and the four-state | passes,     |
|     | a data block. After the        |          | reset, marks the parse state.   | reset simulation   | bench-2;    |
|     | release its parse-state row    |          | The hash engine and the         |                    | four-state  |
|     | still says data block, so the  |          | fabric's read path for the      |                    | passes      |
|     | next get is punted as data,    |          | engine share rst_n, so nothing  |                    |             |
|     | and after power-up the rows    |          | from before a core reset        |                    |             |
|     | are unknown. Lookups and value |          | arrives after it.               |                    |             |
|     | beats issued before the reset  |          |                                 |                    |             |
|     | arrive after it and land on    |          |                                 |                    |             |
|     | new entries.                   |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R7  | Beside slice 0 the 12 um west  | high     | Ingress and egress stream r     | top global route   | overflow 0  |
|     | channel opens only at its      |          | serve row r only. Value channel | run                | at global   |
|     | ends, with 770 vertical tracks |          | 0 comes down over slice 4 on M7 |                    | route, 851  |
|     | each. Value channel 0 from the |          | into slice 0's inner edge, and  |                    | router      |
|     | north edge (524 wires), the    |          | value channel 1 enters slice    |                    | markers,    |
|     | other row's ingress feed (530) |          | 4's west edge from the          |                    | top-route-6 |
|     | and punt lane 0 (290) need     |          | northwest corner. Only row 1's  |                    |             |
|     | 1,344, and the port registers  |          | punt lane (288 wires) crosses   |                    |             |
|     | need M3 for their pins.        |          | between the rows.               |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R8  | The plan said 26,000 cells per | medium   | One count per slice includes    | first synthesis    | measured    |
|     | slice but sized the slice for  |          | lanes, ingress buffer, hold     | cell count and the | 74,716,     |
|     | 31,000. The lane stages need   |          | buffers and entries (about      | slice placement    | slice-      |
|     | about 6,500 cells and about    |          | 36,000) and sizes the outline   | run                | place-1     |
|     | 590 SRAM inputs need five hold |          | at 113 x 226 um (specification, |                    |             |
|     | buffers each, so a slice comes |          | section 9.1). The first         |                    |             |
|     | to about 35,000 cells and 58%  |          | synthesis corrects it.          |                    |             |
|     | utilization in the planned     |          |                                 |                    |             |
|     | outline.                       |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R9  | A slice flop gets 530 ps at SS | medium   | Each group of top registers is  | flat timing script | fails:      |
|     | through about 650 um of trunk, |          | clocked from a tap on the       |                    | insertion   |
|     | of which about 110 ps is wire. |          | nearest H-tree leg, so its      |                    | 973 ps at   |
|     | Top registers padded with      |          | latency follows the slices' at  |                    | SS, skew 91 |
|     | buffers to 530 ps lose about   |          | every corner.                   |                    | ps met,     |
|     | 50 ps against the slices at    |          |                                 |                    | checks-4    |
|     | FF, so hold on about 2,100     |          |                                 |                    |             |
|     | top-to-slice bits needs about  |          |                                 |                    |             |
|     | 10,000 buffers. Balanced at FF |          |                                 |                    |             |
|     | instead, they clock 90 ps late |          |                                 |                    |             |
|     | at SS.                         |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| R10 | The top's share of 1.6% holds  | medium   | The design takes the stricter   | top IR run         | not run     |
|     | with each rail's bumps 50 um   |          | reading, an alternating 50 um   |                    | yet: bump   |
|     | apart. With 50 um as the pitch |          | array, and keeps the shares of  |                    | sources     |
|     | of the whole array, VDD and    |          | 1.6% for the top and 0.8% for   |                    | set, top-   |
|     | VSS alternating, each rail's   |          | each slice.                     |                    | route-6     |
|     | bumps are 70.7 um apart and    |          |                                 |                    |             |
|     | the top's drop grows.          |          |                                 |                    |             |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+

For R2 the workload run prints the key rate of the slowest slice as FIGURE slice_keys_per_cycle, and on every run of the
RTL targets an assertion in each slice fails the run when a header read of the key store waits for the port. Every wait
in bench-4 is a read that yields to a key row forced out of the full two-row write buffer. The slice placement run also
gives the placed utilization that the floorplan check holds to 54%. The flat timing script reports hold at FF and skew
at SS and FF on the paths between the top and the slices. The top global route run places the slices as blockages with
the port registers in place and reports the tracks used in each channel. The top IR run puts its sources on the
alternating array and reports the drop per rail of every slice instance and of the top.

3 Cases of the second review
============================

The rule chosen for each is stated in full in the specification, section 5, and summarized below with the run that
covers it.

+------------------------------+----------------------------------------------+--------------------------+-------------+
| Case                         | Rule chosen                                  | Covered by               | Status      |
+==============================+==============================================+==========================+=============+
| 1 An unfinished get line on  | Value blocks leave in lookup order whatever  | test=edge (an unfinished | passes,     |
| one connection while values  | their connection, replies interleave on      | get line with another    | bench-2     |
| for another connection of    | egress by tid, and a reply's END leaves when | connection's long        |             |
| the slice arrive             | its line ends.                               | values)                  |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+
| 2 A connection index reused  | The open flag clears the connection's parse  | test=edge (open flag and | passes,     |
| for a new connection         | state, carried bytes, sequence number and    | connection reuse)        | bench-2     |
|                              | fence before the packet is parsed. The       |                          |             |
|                              | classifier reuses an index only after its    |                          |             |
|                              | replies and punted commands have left.       |                          |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+
| 3 A core reset with beats in | The classifier takes rst_n and reloads 4     | test=core_reset (exactly | passes,     |
| the ingress buffers          | credits per slice after it. No credit is     | 4 credits afterwards)    | bench-2     |
|                              | returned during the reset.                   |                          |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+
| 4 A punted write after a get | The punted command leaves only after every   | test=edge (a punted      | passes,     |
| of the slice whose values    | key that the slice sent for lookup ahead of  | write after a get with   | bench-2     |
| have not all arrived         | it has completed, counted per slice.         | egress blocked)          |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+
| 5 A get line longer than the | Only the unfinished token is carried, at     | test=edge (commands      | passes,     |
| line carry holds, split      | most 128 bytes, and the open get stays in    | split across packets,    | bench-2     |
| across packets               | the parse state. Keys are never looked up    | keys of 128 and 129      |             |
|                              | twice. A key over 128 bytes ends the reply   | bytes, over-long lines)  |             |
|                              | with CLIENT_ERROR in place of END.           |                          |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+
| 6 Back-to-back gets on short | The workload pads every key of up to 16      | test=workload and        | both rates  |
| keys at 16 bytes per cycle   | bytes with spaces to 31 bytes of line, with  | test=virus               | met on both |
| ask for more than 0.5 keys   | 7 hits in 16 lookups (R11). The power virus  |                          | runs,       |
| per cycle                    | offers the same 0.516 keys per cycle and     |                          | bench-7     |
|                              | gives the activity for power.                |                          |             |
+------------------------------+----------------------------------------------+--------------------------+-------------+

The random runs (test=random with seeds 1 and 2) mix commands at random with random ready throttling. In every run the
testbench checks that no port accepts or offers a transfer during a reset.

4 Faults found after the review
===============================

Faults of the plan found later, by a run or by recomputing its figures, are listed below in the same form.

+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
| ID  | Failing case                   | Severity | Fix                             | Covered by         | Status      |
+=====+================================+==========+=================================+====================+=============+
| R11 | The plan set the workload at   | high     | The workload and the power      | test=workload and  | passes:     |
|     | one hit in two lookups. At 0.5 |          | virus use 7 hits in 16, which   | test=virus for the | 16.000 B    |
|     | keys per cycle that asks each  |          | asks each channel for           | two rates,         | and 0.5156  |
|     | row's value channel for 4 x    |          | 4 x 0.516 x 7/16 = 0.90 beats   | test=value_bound   | and 0.5152  |
|     | 0.5 / 2 = 1 beat per cycle,    |          | per cycle at 31 bytes of line a | for the bound      | keys per    |
|     | its whole rate, so 16 bytes    |          | key (specification, section     |                    | cycle;      |
|     | per cycle and 0.5 keys per     |          | 8.3). One run stays at one hit  |                    | bound run   |
|     | cycle per slice can only meet  |          | in two and checks that the      |                    | 1.0000      |
|     | at the bound. The workload     |          | channel is the bound and allows |                    | beats and   |
|     | took 15.714 to 15.761 bytes    |          | 0.5 keys per cycle.             |                    | 0.5043 keys |
|     | per cycle.                     |          |                                 |                    | per cycle,  |
|     |                                |          |                                 |                    | bench-7     |
+-----+--------------------------------+----------+---------------------------------+--------------------+-------------+
