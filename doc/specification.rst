..
   ----------------------------------------------------------------------------
   specification.rst  Design, sizes and rules of Ballast-KVP
   ----------------------------------------------------------------------------

=========================
Ballast-KVP specification
=========================

1 Design
========

Ballast-KVP terminates the memcached text protocol for the key-value offload of an 800G SmartNIC. Commands arrive from
the classifier on two 512-bit AXI4-Stream ingress streams, steered by connection hash to eight identical slices. A
slice answers `get` commands itself, through the hash engine and the memory fabric, and returns the replies on two
egress streams to the packet builder. Every other command is punted to the host through host DMA, intact and with its
data block. Each slice serves 64 active connections at 16 bytes per cycle.

The engine is built in ASAP7 for a core clock of 1.06 GHz (943 ps). The customer's targets are quoted below, and the
rest of this document derives the design's sizes and margins from them. Every figure here is a target or an estimate
derived from the targets. Measured results are recorded with the runs that made them.

==============================  ====================================================================================
Target                          Value
==============================  ====================================================================================
Core clock                      1.06 GHz (943 ps) at SS, 0.63 V, 100 C with OCV, and hold also at FF
APB clock and scan shift clock  100 MHz each, asynchronous to the core clock
Setup and hold uncertainty      28 ps and 8 ps
Connections                     64 active connections per slice
Throughput                      16 bytes per cycle into every slice
Key rate                        one key every two cycles per slice (0.5 keys per cycle)
Scanner                         first line end of a beat, including a CR carried from the previous beat, found in
                                one cycle
Lookup latency                  request leaves the slice at most 8 cycles after the key's last byte reaches the
                                scanner, without contention
Size                            about 223,000 placed cells and 40 SRAMs
Clock                           insertion delay of at most 595 ps from the corner pin to any flop, skew of at most
                                100 ps across the hierarchy
Slice outline                   1:2 rectangle at 54% utilization, routing on M1 to M6
Top outline                     rectangle with the slices in two rows of four, channels no wider than 12 um, routing
                                on M1 to M7
Power layers                    M8 and M9 carry power only
Threshold voltage               SLVT at most 28% of the cells of each slice and of the top, LVT unrestricted
Static IR drop                  at most 3% per rail at 1.25 times the power-virus power, bumps at 50 um pitch over
                                the whole die
Power virus                     at most 50,000 cycles, every slice at line rate with back-to-back multi-key gets on
                                short keys and values, so that every SRAM is accessed each cycle
Test                            full scan and clock gating throughout, modes functional and scan shift
==============================  ====================================================================================

The protocol that the engine implements at its ports, with every port and register, is given in the interface
specification. The notes for the neighbouring blocks are in the integration notes.

2 Levels, names and sizes
=========================

2.1 Levels
----------

The design has two levels, and the sign-off configurations and locked limits use the names below.

=====  ===========  ======================  ===============================
Level  Module       Instances               Limits file
=====  ===========  ======================  ===============================
slice  kvp_slice    u_slice_0 to u_slice_7  signoff/kvp_slice.limits.toml
top    ballast_kvp  one                     signoff/ballast_kvp.limits.toml
=====  ===========  ======================  ===============================

Slices 0 to 3 form row 0 (south) and slices 4 to 7 form row 1 (north). The column of a slice is its index modulo 4,
counted from the west. The only sizing parameter is `PENDING_ENTRIES` of `kvp_slice`, set to 28 (section 8.2).

2.2 Cell counts
---------------

The customer's estimate leaves out the lane stages, the ingress beat buffer and the hold buffers on the SRAM inputs,
which this design adds to every slice. The lanes also replace the crossbar that the top would otherwise hold. The
estimates below size the floorplan until the first synthesis corrects them.

===========================  ================  ================  ================
Source                       Slice, each       Top, own cells    Whole design
===========================  ================  ================  ================
customer's requirements      26,000            15,000            223,000
design estimate              about 36,000      about 10,000      about 298,000
measured at first synthesis  74,716            25,506            623,234
corrected planned size       80,000            30,000            670,000
===========================  ================  ================  ================

The first synthesis of each level (runs slice-place-1 and the top's first global route, see the table of runs) counts
74,716 cells and 26,667 registers in a slice and 25,506 cells and 10,163 registers of the top's own. The whole design
then holds 8 x 74,716 + 25,506 = 623,234 cells before placement. A slice is 2.9 times the customer's estimate and 2.1
times the design estimate. Most of the difference is registers: the lane stages with their two-entry skid buffers, the
four-beat ingress buffer, the key table and queues of the reply path, and the sequence numbers of 64 connections hold
about 26,700 flip-flops, each with its scan multiplexer and output inverter. The planned size of a slice is therefore
corrected to 80,000 cells, which the slice's limits now state, so the sign-off bound is 1.5 times that, 120,000 cells.
The frozen slice counts 78,988 cells at synthesis, buffers and ties aside (slice-route-3). The slice outline follows
from the measured area (section 7).

The design estimate of a slice adds about 6,500 cells of lane stages and five hold buffers on each of about 590 SRAM
inputs to the customer's 26,000. That gives 26,000 + 6,500 + 2,950 = 35,450 cells, rounded up to about 36,000 for the
ingress buffer and the pending entries.

2.3 Clocks, modes and resets
----------------------------

The clocks, modes and resets are listed below.

===========  =======================================  ==============================================================
Name         Kind                                     Value
===========  =======================================  ==============================================================
clk          core clock port at the southwest corner  943 ps in mode func, 10 ns in mode shift (the tester drives
                                                      the same pin)
pclk         APB clock port on the south edge         10 ns in both modes, asynchronous to clk
rst_n        core reset, active low                   asserted asynchronously, released through a synchronizer on
                                                      clk
presetn      APB reset, active low                    asserted asynchronously, released through a synchronizer on
                                                      pclk
func, shift  modes                                    scan_en and test_mode are 0 in func and 1 in shift
===========  =======================================  ==============================================================

No port runs on a divided clock. Timing holds at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAMs have a
typical view only, so they carry a 10% derate, and every figure that rests on them is an estimate. LVT is the main
threshold flavour.

3 Data flow and lanes
=====================

3.1 Rows and lanes
------------------

Each row has its own ingress stream, egress stream and value channel, so no wide bus crosses between the rows. Ingress
stream r carries the packets of the four slices of row r, and the top steers each beat to its slice by `tdest`. A
stream interleaves beats of packets for different slices, while the packets of one slice arrive whole and in order.
The classifier holds a credit for every beat of a slice's four-beat ingress buffer, and the top returns a credit when
a beat leaves that buffer. The ingress lane therefore never stalls. The two rows merge only in the punt stream, at the
southwest corner.

The east-west traffic runs through the slices as lanes. Each row has four lanes, and every slice holds one stage of
each, so a lane is a chain of four stages from the west edge of the die. Every stage is registered on both sides. A
beat carries a two-bit hop count, so the slices need no identity strap. The lanes are listed below with the signals
that cross each slice boundary.

+---------+--------------+-----------------------------------+---------+-------------------------------------------+
| Lane    | Direction    | Payload (bits)                    | Signals | Flow control                              |
+=========+==============+===================================+=========+===========================================+
| ingress | west to east | data 512, byte count 7, last 1,   | 529     | register, credit-controlled, never stalls |
|         |              | open 1, connection 6, hops 2      |         |                                           |
+---------+--------------+-----------------------------------+---------+-------------------------------------------+
| value   | west to east | data 512, last 1, error 1, hops 2 | 517     | ready and valid, two-entry skid buffer    |
+---------+--------------+-----------------------------------+---------+-------------------------------------------+
| egress  | east to west | data 512, byte count 7, last 1,   | 546     | ready and valid, two-entry skid buffer    |
|         |              | error 1, connection 6, sequence   |         |                                           |
|         |              | 16, hops 2                        |         |                                           |
+---------+--------------+-----------------------------------+---------+-------------------------------------------+
| punt    | east to west | data 256, byte count 6, last 1,   | 288     | ready and valid, two-entry skid buffer    |
|         |              | connection 6, sequence 16, hops 2 |         |                                           |
+---------+--------------+-----------------------------------+---------+-------------------------------------------+

Ingress and value beats are injected by the top with the destination column as the hop count. A stage takes a beat
whose count is zero and passes any other beat east with the count decremented. Egress and punt beats are injected by a
slice with a count of zero, and each stage that passes a beat west increments it, so the top reads the source column
from the count. An egress or punt stage gives its own slice's beat at least one slot in four and otherwise passes
through traffic first, so every column gets at least a quarter of the lane. With a two-entry skid buffer `ready` is
registered at every slice boundary.

3.2 Lane widths
---------------

At 800 Gb/s the NIC moves 100 GB/s, which is 94.3 bytes per cycle at 1.06 GHz. Eight slices at 16 bytes per cycle take
128 bytes per cycle, a margin of 1.36 over the line. A row's four slices take 64 bytes per cycle, so the ingress,
egress and value lanes carry 512 bits of data. The punt lane carries 256 bits, which holds the row 1 punt lane, the
only lane that crosses between the rows, to 288 wires. The punt port then carries at most 32 bytes per beat.

A horizontal channel of 12 um holds 250 tracks of M4 (48 nm pitch) and 187 of M6 (64 nm pitch), about 440 in all. The
ingress lane alone needs 529 wires, so no broadcast bus of a row fits in a channel, and the lanes must run through the
slices. Each side edge of a slice carries 1,880 lane signals. At one pin on every second track of M4 and M6, a 226 um
edge offers about 4,100 pin places, of which the lanes use 46%, and the measured 276 um edge about 5,000.

4 Slice units and ordering
==========================

4.1 Units
---------

The slice contains the units below. Each unit has its own file, and SRAMs, clock gates and synchronizers stand behind
wrappers.

======================  ============================================================================================
Unit                    Job
======================  ============================================================================================
kvp_scanner             finds spaces, CR and LF in the 16 byte lanes of a word, and the first line end with a CR
                        carried from the previous word, in one cycle
kvp_line_carry          keeps the unfinished token of each connection (up to 128 bytes) in the two line-carry SRAMs
                        and prepends it to the connection's next packet
kvp_token_align         aligns tokens to byte 0, decodes the command and hands each key to the lookup port and the
                        key store in the same cycles
kvp_decimal_length      converts the byte count of a storage command, so that its data block is punted whole even
                        where it holds CR or LF
kvp_parse_context       reads and writes the 28-bit parse state of each connection in the 64x28 SRAM, with a valid
                        bit per connection in flops
kvp_get_fanout          splits a multi-key get into ordered lookups and holds the pending lookups
kvp_lookup_port         sends lookup requests from a small key FIFO of flops and takes the lookup responses
kvp_value_gather        writes value beats from the value lane into the reorder buffer, used as a ring
kvp_response_assembler  generates the VALUE headers, merges header, value and CRLF in the merge funnel, and closes
                        each reply
kvp_punt_path           sends every other command with its data block to the punt lane and keeps the fences
kvp_ingress_gearbox     holds the four-beat ingress buffer and cuts lane beats into 16-byte words
kvp_egress_gearbox      packs reply bytes into 64-byte egress beats of one connection each
kvp_punt_gearbox        packs punted bytes into 32-byte punt beats of one command each
kvp_lane_stage          one stage of a lane, with its take or inject logic
======================  ============================================================================================

The top contains the port registers (`kvp_ingress_port`, `kvp_egress_port`, `kvp_value_port`, `kvp_lookup_regs`), the
punt merge (`kvp_punt_merge`), the APB registers with their crossing to the core clock (`kvp_apb_regs`) and the reset
synchronizers.

4.2 Ordering
------------

The hash engine answers the lookups of a slice in request order. Every value read of a slice uses the slice's number
as its read ID, so the memory fabric returns the values of a slice in the same order. Values therefore arrive in
lookup order, and the reorder buffer is a ring that the head reply drains. A value longer than the ring streams
through it. A pending entry is freed when its lookup response arrives, not when its value arrives.

Replies leave in lookup order. The value blocks of different connections interleave on the egress stream by `tid`, and
a reply's `END` leaves when its line ends. Every egress reply and every punted command carries the connection's 16-bit
command sequence number, so the packet builder can order the host's replies among the engine's.

Every punted command fences its connection, and the slice records its sequence number. While the fence stands, every
command on the connection is punted, `get` included. The host lifts the fence through an APB register that names the
slice, the connection and the sequence number it has completed, and the fence lifts only when that number matches the
recorded one. The clear crosses to the core clock by request and acknowledge, so neither reset alone can lose a clear
or invent one. A request raised while either copy of the core reset holds carries a mark, and the core answers it as
dropped. The acknowledge's tag and result stay out of the core reset and change only while the acknowledge is low.

5 Rules for the second review's cases
=====================================

A second review raised six further cases, and each was settled by the rule below. The design review record lists the
run that covers each.

=============================  =====================================================================================
Case                           Rule
=============================  =====================================================================================
1 Interleaved replies          Value blocks are sent in lookup order, whatever their connection, and replies of
                               different connections interleave on egress by tid. A reply's END goes out when its
                               line ends, so an unfinished get line of one connection never holds back the values of
                               another.
2 Open flag                    The open flag (tuser) on a packet clears the connection's parse state, carried bytes,
                               sequence number and fence before the packet is parsed. The classifier reuses a
                               connection index only after the old connection's replies and punted commands have
                               left.
3 Credits across a core reset  The classifier takes rst_n, holds 4 credits per slice after it and reloads them when
                               rst_n is released. No credit is returned while rst_n is asserted.
4 Punt after a get             A punted command leaves the slice only after every key that the slice sent for lookup
                               ahead of it, whatever its connection, has completed, that is its miss response or its
                               value's last beat has arrived. One count per slice is used, not one per connection.
5 Unfinished line              At a packet end only the unfinished token is carried, at most 128 bytes, and an open
                               get stays in the parse state. Keys already looked up are never looked up again. A key
                               over 128 bytes discards the rest of the line, and the reply ends with CLIENT_ERROR in
                               place of END.
6 Power-virus key rate         The workload pads every key of up to 16 bytes with spaces to 31 bytes of line, so
                               that 16 bytes per cycle offers 16 / 31 = 0.516 keys per cycle, with 7 hits in 16
                               lookups and values of 1 to 16 bytes. At 32 bytes a key the line-rate run would offer
                               exactly 0.5, and no measurement could show the target met. The run fails if any
                               slice takes less than 16 bytes or issues less than 0.5 keys per cycle. The power
                               virus offers the same 33 keys in 1,024 bytes and is held to the same two rates
                               (section 8.3).
=============================  =====================================================================================

6 Memories
==========

6.1 Macros
----------

Each slice holds five single-port SRAMs, forty in the design. Each reads or writes one row per cycle, with 218 ps from
clock to output in the kit's typical view.

==============  ===============  =========  ============  =================================================
Memory          Macro            Per slice  Size (um)     Use
==============  ===============  =========  ============  =================================================
parse state     fakeram7_64x28   1          14.63 x 6.0   parse state of each connection
line carry      fakeram_256x128  2          16.72 x 84.0  unfinished token, 64 bytes per connection in each
key store       fakeram_256x128  1          16.72 x 84.0  keys of pending gets, for the VALUE headers
reorder buffer  fakeram_256x128  1          16.72 x 84.0  value segments until their reply is due
==============  ===============  =========  ============  =================================================

The kit ships no model for `fakeram7_64x28`, and its model for `fakeram_256x128` ORs a write into the old word, so the
project has its own models behind the wrappers. Every SRAM output is registered before further logic. The reorder
buffer read into the merge funnel is the macro path that the M5 and M6 straps crowd, so its register sits at the
macro's pins.

6.2 Port budgets
----------------

The accesses per cycle at the key-rate target are given below, for keys of one row (16 bytes or less) and one hit in
two lookups.

==============  ==================================================================================================
Memory          Accesses per cycle
==============  ==================================================================================================
key store       0.5 writes (one per key) and 0.25 reads (one per hit, for its header), 0.75 in all
reorder buffer  0.25 writes and 0.25 reads for values of one row, one write and one read per row for longer values
line carry      one write or read per 16-byte word of carried token, alternating between the two macros
parse state     one read at a packet's start and one write at its end
==============  ==================================================================================================

The lookup request takes its key from the token aligner through a key FIFO of flops, not from the key store. A key
store read for each request would bring the store to 1.25 accesses per cycle and cap the key rate at 0.40.

Header reads take the key store's port first, because the reply waits on them. A key row that meets a read is held in
a write buffer of six rows and written in a later cycle without a read. The get stream stops while the rows in the
buffer and in the register before it could fill the buffer, so a header read never gives way to a key row. A header
read of a row that is still in the buffer waits until the row is written. At the top's lookup loop of about 56 cycles
that needs a row to stay in the buffer for the whole loop, and none did in the ten runs of bench-5.

A key of r rows takes r writes and, if it hits, r header reads, so the single port bounds the key rate at
1 / (r (1 + h)) for a hit fraction h. One-row keys at one hit in two are bounded at 0.67 keys per cycle, above the
target, and the buffer fills only in bursts. For two-row keys the bound is 0.333 keys per cycle at one hit in two and
0.25 with every key a hit, and there the get stream waits for the buffer. The reply path's unit bench measures exactly
these two rates with 32-byte keys offered every cycle and a 50-cycle lookup loop, with no header read waiting. The
line-rate run mixes keys of one and two rows, and a buffer of four rows made the get stream wait often enough there to
cost some slices up to 0.05 bytes per cycle. Six rows keep every slice's byte rate of that run (bench-5).

7 Ports and budgets
===================

The top's ports are grouped by interface below, with the side of the die and the external delay. The interface
specification gives every port and its protocol.

+-------------------------------+----------------------------------+------------------------------+----------------+
| Interface                     | Ports                            | Side                         | Delay (ps)     |
+===============================+==================================+==============================+================+
| ingress, two AXI4-Stream of   | ingress0_*, ingress1_*,          | west, each stream beside its | 377            |
| 512 bits, and the credits     | ingress_credit                   | row                          |                |
+-------------------------------+----------------------------------+------------------------------+----------------+
| egress, two AXI4-Stream of    | egress0_*, egress1_*             | west, each stream beside its | 377            |
| 512 bits                      |                                  | row                          |                |
+-------------------------------+----------------------------------+------------------------------+----------------+
| lookup, one request and one   | lookup_*                         | north                        | 472            |
| response channel per slice    |                                  |                              |                |
+-------------------------------+----------------------------------+------------------------------+----------------+
| value read, two AXI4          | value0_*, value1_*               | north, above column 0        | 424            |
| read-data channels of 512     |                                  |                              |                |
| bits                          |                                  |                              |                |
+-------------------------------+----------------------------------+------------------------------+----------------+
| punt, AXI4-Stream of 512 bits | punt_*                           | south, near the southwest    | 519            |
|                               |                                  | corner                       |                |
+-------------------------------+----------------------------------+------------------------------+----------------+
| APB                           | apb_*                            | south                        | 5,000          |
+-------------------------------+----------------------------------+------------------------------+----------------+
| scan and test                 | scan_en, test_mode, scan_in,     | south                        | 5,000 in shift |
|                               | scan_out                         |                              |                |
+-------------------------------+----------------------------------+------------------------------+----------------+

Port delays count from the mean clock arrival at the port registers. Ports without a delay above, the resets among
them, take 472 ps in func, and every port takes 5 ns in shift. Every input is driven by `BUFx4_ASAP7_75t_L` and every
output drives 5 fF. The clock ports are driven by `BUFx8_ASAP7_75t_L`. Each top port has a register next to its pin.

The slice ports are the ends of the lane stages, the lookup and fence signals on the inner edge, and the scan pins.
Every slice output comes from a register, the lanes' valid and ready outputs through one gate. The ingress payload, the
lookup response and the fence clear go straight into a register or a clock gate's enable, so their boundary path is one
register, a 12 um channel and the next register. The lookup request ready, the lanes' valid, ready and hop inputs and
the value, egress and punt payloads pass logic first, a load check, a slot choice or a multiplexer, which the interface
specification, section 5, lists. The slice's port budgets, held in its sign-off configuration, leave a third of the
period (311 ps) outside the slice for the neighbour's register and the channel, counted from the mean clock arrival. A
path from a slice input then has 943 - 311 - 28 = 604 ps after the setup uncertainty for that logic and the setup of its
register. Where the path ends at a clock gate's enable, as the lookup request ready and the lanes' valid and ready
inputs do, the gate's clock pin comes ahead of the registers' by the gated branch's delay, and that delay is lost from
the 604 ps.

8 Latency and throughput
========================

8.1 Targets
-----------

The testbench measures the targets below.

+--------------------+----------------------------------------+----------------------------------------------------+
| Target             | Value                                  | Measured by                                        |
+====================+========================================+====================================================+
| scanner            | first line end of a word, with a       | assertion on the scanner in every run              |
|                    | carried CR, in one cycle               |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| lookup latency     | at most 8 cycles from the word holding | assertion in every run, and at the ports on        |
|                    | the key's last byte entering the       | test=edge for keys within one packet and cut by a  |
|                    | scanner to the slice's lookup request  | packet end                                         |
|                    | with last                              |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| key store          | no header read of the key store waits  | assertion on every slice in every run              |
|                    | for the port (section 6.2)             |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| key rate           | 0.5 lookups per cycle for every slice, | FIGURE slice_keys_per_cycle (the lowest slice) on  |
|                    | slices 3 and 7 included, in steady     | test=workload and test=virus, and every slice on   |
|                    | state, with a memory fabric that       | test=misses and test=value_bound                   |
|                    | serves the values as the integration   |                                                    |
|                    | notes, section 4, require              |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| line rate          | 16 bytes per cycle into every slice,   | test=linerate, and every slice on test=workload    |
|                    | with packets up to 1,536 bytes to      | and test=virus                                     |
|                    | random slices of a row, with the same  |                                                    |
|                    | memory fabric                          |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| value bound        | at one hit in two, each value channel  | test=value_bound                                   |
|                    | busy in at least 97% of the steady     |                                                    |
|                    | cycles, and every slice at 0.5 to 0.51 |                                                    |
|                    | keys per cycle over its key window, a  |                                                    |
|                    | lower bound that is met only through   |                                                    |
|                    | keys still awaiting their values       |                                                    |
|                    | (section 8.3)                          |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+
| power virus length | at most 50,000 cycles                  | FIGURE cycles on test=virus, which fails above the |
|                    |                                        | limit                                              |
+--------------------+----------------------------------------+----------------------------------------------------+
| SRAM access        | every SRAM of every slice accessed in  | assertion on every slice in test=virus, RTL runs   |
|                    | every cycle of the slice's steady      | only; the workload's shares are printed            |
|                    | state on the power virus               |                                                    |
+--------------------+----------------------------------------+----------------------------------------------------+

The lookup latency can be checked at the ports. In an idle slice of column c, the word that holds bytes 16i to 16i+15 of
an ingress beat enters the scanner at the (5 + c + i)th rising edge of `clk` after the edge that takes the beat on
`ingress{r}`, also when the connection carries an unfinished token. With `lookup_req_ready` high, a request shows at
`lookup_req_valid[s]` one edge after it leaves the slice. A key whose last byte is in word i of its beat therefore meets
the limit when `lookup_req_valid[s]` with `lookup_req_last` is high at the (14 + c + i)th edge after the beat at the
latest. These counts come from a directed simulation of the RTL at 2d02ef6, in which a lone short key takes 4 of the 8
cycles.

The key rate and the line rate hold when the memory fabric serves the slices of a row in turn or whole values oldest
first, and offers each hit's first beat no later than the sixth edge after the edge that takes its lookup response. The
integration notes, section 4, state these conditions for the fabric and give the lower rates of a fabric that takes the
slices at random, which the interface also allows. The testbench's memory fabric serves the slices of a row in turn, one
beat at a time among those with a value due, offers a beat in every cycle in which one is due, and offers each hit's
value so that its first beat can be taken at the second edge after the edge that takes the lookup response. Its settings
value_order and value_first_edge select the other orders and edges, and test=workload reports the earliest edge that it
measured as FIGURE value_first_edge_min (fabric-order-1 in the table of runs).

The punt port carries one lane beat of at most 32 bytes per cycle for both rows together. No target is set for punted
traffic, and a load made only of punted commands is held to 32 bytes per cycle by the punt port.

The lookup latency holds for keys of up to 48 bytes that start in a free parser, within one packet or cut by a packet
end. Two cases exceed it in this micro-architecture. A key of 49 to 128 bytes can be sent only once its end is seen and
its length is known, and its rows are then read back from the line carry, so a key of L bytes leaves at most
ceil(L/16) + 8 cycles after the word that holds its last byte (16 cycles for 128 bytes). A key cut by a packet end
resumes behind the rows that its connection carries and leaves no later than the same key within one packet. test=edge
times keys of 1 to 128 bytes at the ports as above, within one packet at 16 start positions and cut after the command,
after every byte of the key and between its CR and LF, and measures 6 cycles at worst for keys of up to 48 bytes and 16
cycles over all lengths, cut or not (FIGURE cut_key_latency_max_48 and cut_key_latency_max, slice-route-6). A key that
follows punted lines or data blocks waits 1 to 3 cycles more, because the token walk emits one punt chunk of at most 16
bytes a step and regains lost cycles only in get lines. For the same reason punted storage traffic moves at about 0.72
words per cycle in the parser's unit bench, with a bound near 0.9 from the chunking and the three-cycle length
conversion.

8.2 Pending entries
-------------------

A pending entry lives from the request leaving the slice to its response. The plan estimated about 4 cycles of slice
and top registers each way and the hash engine's 48-cycle round trip, about 56 cycles in all. Counted in the RTL from
the rising edge of `clk` that takes a key's last request beat at the port, the loop is 52 cycles: 48 to the edge that
takes the response (integration notes, section 3), then the top's response register, the slice's response register,
the slice's request register, which the freed entry loads, and the top's request register, whose beat the next edge
takes. By Little's law a slice needs 0.5 x 52 = 26 entries to sustain 0.5 keys per cycle, and 0.52 x 52 = 27.0 to keep
4% of headroom, so `PENDING_ENTRIES` is 28, inside the accepted range of 16 to 32 and the nearest to the planned size
that covers the loop. Saturated, a slice then issues 28 / 52 = 0.538 keys per cycle. The testbench's hash engine
answers one edge later, at the 49th, a loop of 53 cycles and 28 / 53 = 0.528 keys per cycle, and every rate that the
bench measures rests on it. A directed simulation of the RTL at 2d02ef6, with one-byte keys offered without a pause,
gives 52 and 53 cycles between a key's request and that of the 28th key after it for the two round trips. The
customer's 24 entries would give 24 / 52 = 0.46 keys per cycle. A slice never has more than `PENDING_ENTRIES` keys
awaiting a response.

8.3 Values
----------

Value channel r carries the values of row r only, one beat of 64 bytes per cycle, and a value of up to 64 bytes takes
one beat. The four slices of a row, each at k keys per cycle with a fraction h of hits, ask their channel for 4 k h
beats per cycle for such values, so a busy row keeps up only while 4 k h is at most 1.

The workload pads every key to 31 bytes of line (section 5, case 6), so a slice at 16 bytes per cycle offers
k = 16 / 31 = 0.516 keys per cycle, and its channel carries at most 1 / (4 x 0.516) = 0.484 hits per lookup. The
workload and the power virus use 7 hits in 16 lookups, the largest fraction in sixteenths below that bound. They ask
each channel for 4 x 0.516 x 7 / 16 = 0.90 beats per cycle, which leaves a tenth of the channel as margin, and both
runs hold every slice to 16 bytes and 0.5 keys per cycle. On its slowest slice the workload measures 16.000 bytes and
0.5156 keys per cycle, and the virus 16.000 bytes and 0.5152 keys per cycle (bench-7 in the table of runs).

At one hit in two the same traffic asks each channel for 4 x 0.516 / 2 = 1.03 beats per cycle, so the channel is the
bound. It carries a beat in nearly every cycle and allows each slice 1 / (4 x 1/2) = 0.5 keys per cycle, at which a
slice takes 0.5 x 31 = 15.5 bytes per cycle. The key-rate target and the line rate therefore meet only at the bound at
one hit in two, and no run can show both met with margin there (design review, R11). The run test=value_bound drives the
workload's traffic at one hit in two and checks that each value channel carries a beat in at least 97% of the steady
cycles, and that every slice issues at least 0.5 keys per cycle and no more than 2% above the 0.5 that the channel
allows, over its key window. Value beats are counted over the key window moved on by 84 cycles, the lookup loop. The run
measures 1.0000 beats per cycle on both channels and 0.5043 to 0.5049 keys per cycle, and reports 15.714 to 15.761 bytes
per cycle without holding them to 16 (bench-7). Its hits are exactly one key in two (594 of the 1,188 keys that end in
each slice's window of the case file), and every value takes one beat, so a channel busy in every cycle carries the
values of 0.5 keys per cycle per slice, and one busy in 97% of the cycles those of 0.485. The keys above 0.5, and the
bytes above 15.5, are keys whose values are still due at the window's end: the number of keys that await their values
grows through the window. The run meets its lower bound of 0.5 keys per cycle through that growth, which the slice's
storage bounds, and not through the channel, so a longer window would read closer to 0.5.

The power run is test=virus, with traffic of its own from the case generator (``model/gen_cases.py``, case virus, seed
18). Every slice serves 8 connections in turn, one packet of two lane beats (128 bytes) each, for 40 rounds and a short
closing packet. A connection's stream is back-to-back get lines of keys of 6 to 16 bytes, with 7 hits in 16 lookups
spread evenly and values of 11 to 26 bytes. A packet starts with the rest of the token that ended the connection's
previous packet, holds its other keys each behind a single space, is padded with spaces, and ends with the first bytes
of the next key, or with the line's CRLF and the first one or two bytes of the next line's `get`. A key is shortened
where the packet has no room for its drawn length. The packets of the first seven connections hold four key ends each,
and their lines hold 48 keys, except a shorter first or last line. The packets of the eighth connection hold five key
ends each, in one line of 201 keys. That gives 33 keys in 1,024 bytes, so the virus offers 0.516 keys per cycle as the
workload does, and every packet writes its connection's parse state and carried row at its end for that connection's
next packet to read back. The run is held to both rates, with the fabric of section 8.1, and fails above 50,000 cycles.
Its rates rest on this layout, and traffic of the same class laid out otherwise, with each key in a slot of its own for
example, was not measured. The run also reports the steady state that every slice shares, from packet 16 to packet 304
of each slice (counted from 0, 288 packets or 2,304 cycles at line rate), as FIGURE virus_steady_from_ns and
virus_steady_to_ns, and the sign-off power analysis averages the activity over that window, so that the ramp and the
drain do not dilute it. The virus runs 2,899 cycles, of which 2,301 are the steady state of every slice together
(bench-7).

Shorter packets and longer values were measured and dropped. Packets of one beat would give the parse state and the
line carry an access in every second cycle, but the token walk then has one spare step in the four cycles of a packet,
and the slices took 15.68 to 15.94 bytes per cycle. Values of 13 to 28 bytes made the reply path fall behind, and the
slices took 15.72 bytes per cycle.

The virus still does not access every SRAM in every cycle, and the SRAM access assertion fails on it. The steady state
of every slice gives the shares below (bench-7), each near the bound that this architecture sets at line rate with
keys of one row and values of one beat.

==============  ==========================  ====================================================================
SRAM            Cycles with an access       Accesses and their bound
==============  ==========================  ====================================================================
parse state     25.0%                       one read at a packet's start and one write at its end, a packet
                                            being 8 cycles at line rate
line carry 0    25.0%                       the carried row written at a packet's end and read ahead of the
                                            connection's next packet
line carry 1    12.5%                       the read ahead of row 1 for every packet whose context comes from
                                            the memory, as a carry of one row is written to line carry 0 only
key store       74.0 to 74.1%               one write per key and one header read per hit,
                                            0.516 x (1 + 7/16) = 0.74 per cycle
reorder buffer  71.9 to 73.7%               one write and one read per value row, 0.226 hits per cycle of 1.63
                                            rows on average, 0.73 per cycle
==============  ==========================  ====================================================================

The workload's steady state gives 2.1% for the parse state, 1.2% and 0.9% for the line carry, 74.1% for the key
store and 45.1 to 45.2% for the reorder buffer (bench-7). The requirement that every SRAM is accessed each cycle
remains an open miss of the power virus. The IR analysis adds the full-access power of section 11 to every macro
instance whatever its activity, so the macros' share of the drop does not depend on this miss.

9 Floorplan
===========

9.1 Slice
---------

A slice is a 1:2 rectangle at 54% utilization, taller than wide. The design estimate of 36,000 cells takes about 8,000
um2 after scan insertion and repair, and the five macros take 5,706 um2 (four of 1,404.5 um2 and one of 87.8 um2). At
54% the core is (8,000 + 5,706) / 0.54 = 25,380 um2, and a 1:2 rectangle of that area is 112.7 x 225.3 um, rounded to
113 x 226 um (53.7% utilization). The outline is fixed again from the first synthesis.

The outline is frozen from a routed slice, because the clock tree, the hold buffers and the repairs add about a
sixth to the area that synthesis gives. The RTL of run slice-route-2 was first routed with an outline still sized from
its synthesized netlist (79,240 cells at synthesis), only to measure the routed area. The table below gives that area.

=====================================  ===========
Part                                   Area um2
=====================================  ===========
standard cells, taps and fillers out   18,371.0
tap cells                              188.8
macros                                 5,705.7
total                                  24,265.5
=====================================  ===========

At 54% the core needs 24,265.5 / 0.54 = 44,936 um2, and a 1:2 rectangle of that area is 149.89 x 299.78 um. On the
site width of 0.054 um and the row height of 0.27 um the core is 149.904 x 299.70 um (2,776 sites by 1,110 rows,
44,926 um2), and with a margin of 1.08 um on every side the die is 152.064 x 301.86 um. These sizes are fixed in the
flow's settings and no longer follow the synthesized area. The routed slice of run slice-route-2 fills 53.75% of this
core, and its placement 49.7%.

The target of 54% applies to the routed slice, and the sign-off command's utilization figure measures it there. The
clock tree, the hold buffers and the repairs after placement add 4.1 points in slice-route-2 and 4.7 points in
slice-route-3 (54.44% routed), so the placed slice is held to 50% with 2 points of tolerance. The placement check also
holds the core to the frozen 149.904 x 299.70 um.

The lanes are ordered along the west and east edges from the inner end as punt, ingress, egress and value. Row 1's
punt lane runs down the west channel to the southwest corner and value channel 1 enters slice 4 from the northwest
corner, so this order keeps both clear of the egress band beside row 1.

In the slice's own orientation the north edge is the inner edge, facing the middle channel. Row 1 is placed mirrored
about the x axis (MX), so every slice faces the middle channel with its north edge. The slice's pins are assigned to
its edges as follows.

=============  =====================================================================================================
Edge           Pins
=============  =====================================================================================================
west           ingress and value lanes in, egress and punt lanes out, spread over the whole height on M4 and M6
east           the same lanes in the other direction, at the same heights
north (inner)  clk at mid-width, lookup request and response, fence clear, and the second value-lane input that only
               slice 0 uses
south (outer)  scan and test
=============  =====================================================================================================

The four 256x128 macros stand in the south part of the slice in two facing pairs, each pair with its pins toward a
shared logic channel. The line-carry pair serves the scanner and token aligner, and the key store and reorder buffer
serve the response assembler. The 64x28 macro sits beside the parse-context logic. The lanes cross the slice
horizontally above the macros and over them on M6. Every SRAM input has room for about five hold buffers at its pin.

9.2 Top
-------

The top is a rectangle holding the slices in two rows of four, with every channel 12 um wide, the outer ones included.
With the plan's slice it would measure 4 x 113 + 5 x 12 = 512 um by 2 x 226 + 3 x 12 = 488 um. With the slice of run slice-place-1 and its abstract (141.2 x 280.3 um) the top's first global route used a die of 624.6 x 596.2 um. The frozen slice of section 9.1 (152.064 x 301.86 um)
makes the top 4 x 152.064 + 5 x 12 = 668.3 um by 2 x 301.86 + 3 x 12 = 639.7 um. The west channel beside each row holds that row's
port registers and lane ends. Only the punt lane of row 1 (288 wires) crosses between the rows there, because a
channel of 12 um offers 770 vertical tracks (333 on M3, 250 on M5 and 187 on M7). Value channel 0 comes down over
slice 4 on M7 into slice 0's inner edge, and value channel 1 enters slice 4's west edge from the northwest corner. The
lookup registers are in the north channel, and the APB, punt and scan logic in the south channel. Signals route on M1
to M7, and M8 and M9 carry power only.

9.3 Outlines at RTL freeze
--------------------------

The RTL is frozen at commit 82bec24, the last change to ``rtl/``. Later RTL changes need a reason from a report, a
review finding or a failing test, named in their commit. The outlines of both levels are frozen with it, as given in
the table below. The slice's outline is derived in section 9.1. The top's die holds the eight slice dies in two rows of
four with channels of 11.952 um between and beside the columns, and of 11.904, 12.000 and 11.880 um from south to
north. The middle channel's width puts the mirrored row's pins on the top's M4 tracks (run top-route-8).

=====  ==========================  ==========  ===============================================================
Level  Die (um)                    Die (um2)   Source of the size
=====  ==========================  ==========  ===============================================================
slice  152.064 x 301.86            45,902.0    routed area 24,265.5 um2 at 54%, 1:2, core 149.904 x 299.70 um
top    668.016 x 639.504           427,198.9   eight slice dies and channels of at most 12 um
=====  ==========================  ==========  ===============================================================

10 Clock
========

The clock enters at the southwest corner. A trunk runs up the west channel to the middle channel and east to the die
centre, and an H-tree in the middle channel feeds each column's pair of slices at the middle of their inner edges.
Each group of top registers is clocked from a tap on the nearest leg of that H-tree, the port registers of the west
channel from the column 0 leg. The latency of the top registers then follows that of the slices at every corner, which
buffer padding would not do (design review, R9).

The budget is 380 ps from the pin to a slice's clock pin and 150 ps inside a slice. Their sum of 530 ps leaves 65 ps
against the 595 ps insertion limit. The farthest slice clock pin is about 650 um of trunk from the corner, of which
about 110 ps at SS is wire. Skew is held to 100 ps over every register of the design. The clock buffers in the middle
channel sit beside the slices' scanners and merge funnels, where the power virus switches hardest.

Inside a slice every register hangs on a cluster driver beside it, a copy of its clock gate or a leaf buffer, with at
most 20 registers a cluster, and each SRAM clock pin on a buffer of its own. The tree builder joins the 1,797 drivers
to the slice's clock pin. Trunks of wide M5 and M6 wires to a grid of taps were tried and reached their taps no sooner
than the tree builder reached the drivers (run slice-route-2).

The routed layouts miss this budget. The slice's tree takes 200 to 265 ps at SS and 136 to 186 ps at FF from its pin
without derates, against 150 ps, with the pin at the middle of the inner edge of a 300 um slice (slice-route-2). Six
stages of 27 to 55 ps at SS lie between the pin and the farthest flops. The trunk and H-tree of the top took about
440 ps to the slices' pins in its first layouts, so the latest register was reached at 973 ps at SS and 633 ps at FF,
while the skew over every register, 91 ps at SS, met its limit (top-route-6, checks-4).

The top's structure is now built as repeated wires on M6 and M7 at 0.16 um width. The trunk has a buffer every 216 um,
and each half of the H-tree one buffer, 60 um from the centre, which drives both column legs of its half. The risers
to the edge groups run in a column channel with repeaters, or over a slice on M7 where no channel is near. Each
group's sinks are cut into bins of at most 60 um (30 um in the west channel) with a buffer at the middle of each,
every clock gate is sized up and copied so that it drives at most 60 um of registers beside it, and the free registers
hang on leaf buffers of at most 32. On the slice of slice-route-1 the slices' pins are reached at 337 ps and the latest flop at 597.6 ps at SS and
396.1 ps at FF, with 81.0 and 64.0 ps of skew (top-route-7). The latest flops are the slice's own. With that slice's
tree of up to 260 ps at SS with the derates, the limit needs its pins by about 335 ps. The slice of slice-route-2,
whose tree takes up to 278 ps with the derates, would need them by about 317 ps. With three trunk stages and one
driver a half, on that slice, the pins are reached at 282.7 ps, and the latest flop at 569.8 ps at SS and 395.8 ps at
FF, with 80.2 and 70.5 ps of skew (top-clock-2). On the slice of slice-route-3, whose tree takes up to 287 ps with
the derates, the pins are reached at 300.4 ps and the latest flop, an SRAM clock pin of slice 0, at 590.8 ps at SS
(423.4 ps at FF), with 86.0 ps of skew (top-route-11).

The top's grid of section 11 costs the tree about 50 ps. The column legs of the H-tree, which run along the middle
channel under the wider M8 straps and beside its denser drops, now reach their buffers with 118 and 163 ps of slew
against 85 and 99 ps, so the latest flop (an SRAM clock pin of slice 3) is reached at 641.5 ps at SS and the skew is
107.1 ps (top-route-12), both over their limits. With M8 back at 1.6 um straps every 10 um the latest flop comes at
626.2 ps (top-grid-4), and with every third drop in the middle channel as well at 602.2 ps (top-grid-5), at the cost
of drop and setup slack given in section 11.

The slew came from the wires' route, not from their load. A via stack on a rail closes the M6 tracks within about
0.19 um of that rail for a 0.16 um wire, the stacks of the two nets stand at alternate straps 5.4 um apart, and no M6
track clears both, so the legs jogged up to M7 at every strap (136 V6 cuts on the east leg, about 1.3 kohm of its
2.2). The middle channel therefore holds a clock corridor. The five rails within 0.7 um of the channel's centre line
take no drop between the west channel and a strap pitch beyond the last column's middle, which leaves a band of
1.25 um for the centres of wide M6 wires, room for five of them, and the rows beside those rails take no cells. The
tree around it is built as follows.

* A BUFx24 beside the clk pin drives the first 216 um of trunk. The port's own driver reached the first trunk buffer
  at 64 ps with 141 ps of slew.
* The near columns' buffers take one delay cell each, since their slices came about 30 ps before the far columns'.
* The west channel's groups feed their bins from the riser's last BUFx16f, without the two half feeds, a stage
  of about 30 ps that no other group had.
* The levelling estimates M6 and M7 at the 0.16 um wire's resistance. At the default width the global routes'
  estimate read the slice pins 87 ps late, and the groups were levelled to that late target.

The slice pins are then reached at 295.8 ps (mean, flow's extraction at SS), and the latest flop at 579.1 ps at SS
and 412.7 ps at FF, with 86.3 and 77.3 ps of skew (top-clock-6). The latest flop is a port register of the west
channel, and the slices' latest, an SRAM clock pin, comes at 576.6 ps. A BUFx24 at each pair's branch point, driving
its four slice pins with no column buffer, was measured and dropped. The last trunk buffer then drove 164 um of leg
each way, and the slice pins were reached at up to 348.2 ps (top-clock-4).

The trunk, the H-tree and the risers run on M6 and M7 at 0.16 um, the first width of the layers' width table above
the default 0.032 um. The technology LEF states widths only. The platform's resistance per length at the default
width, which its extraction rules repeat, is 11.862 ohm/um on M6 and 12.531 ohm/um on M7, so the sheet resistance is
0.380 and 0.401 ohm per square, and a 0.16 um wire has 2.372 ohm/um on M6 and 2.506 ohm/um on M7. The via cuts take
the platform's 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5 and 8.2 ohm for V6. The table compares two clock nets of
top-route-12, computed from their routed lengths in the DEF, with both extractions. The riser clk_tap_value_out holds
316.68 um of M7 and 0.72 um of M6 at 0.16 um, 0.22 um of M5 and 14 cuts (183.2 ohm), and clk_riser_west_0_1_out
holds 119.1 um of M7, 2.0 um of M6 and the same cuts.

The resistances are in ohm and the capacitances in fF.

=======================  ============  =============  ========  ========  ================  ====================
Net                      Kit, 0.16 um  Kit, 0.032 um  Flow      Sign-off  Flow capacitance  Sign-off capacitance
=======================  ============  =============  ========  ========  ================  ====================
clk_tap_value_out        982.7         4,164.3        982.5     4,173.1   64.5              36.1
clk_riser_west_0_1_out   490.3         1,703.2        491.1     1,716.0   30.1              18.4
=======================  ============  =============  ========  ========  ================  ====================

The flow's extraction agrees with the kit's sheet resistance at the drawn width. Sign-off's extraction prices the
0.16 um wire as a 0.032 um one, with the default width's capacitance as well, so its resistance is about five times
the kit's on the long wires. On default-width clock nets both agree within 4% (clk_leaf_1_out 1,190.7 ohm in the flow
and 1,208.0 ohm in sign-off). The flow's extraction therefore stands for the wide clock nets, and sign-off's clock
figures on them are pessimistic. This stands as an open item of sign-off's clock checks.

The project's flat timing check (``make check-flat``) reads both levels' netlists and parasitics from their sign-off
runs and takes the top's 34 wide clock nets from the flow's extraction instead. Timed so, top-route-13 reaches its
latest flop at 619.1 ps at SS and 449.0 ps at FF, with 101.0 and 113.4 ps of skew. The latest flops are u_egress_0's
buffer registers, and the slices' latest comes at 609.0 ps in slice 0. The same check read top-route-12 at 663.4 ps,
against 641.5 ps on the flow's parasitics alone, so sign-off's extraction of the default-width nets adds about 20 ps
over the whole path.

The clock stage's clusters once left a west bin over 127 um, whose far gate was the latest flop of top-route-17 (630.7
ps in the same check), so every bin is now cut to its split span. After the detailed route, a stage levels the
branches of each group against the group's latest branch without delay cells, and then each group against the slice
registers, on the flow's extraction. Timed so, top-route-18 reaches its latest flop at 618.5 ps at SS and 442.6 ps at
FF, with 105.7 and 98.0 ps of skew. Its latest flop is a reset register on the bin in the southwest corner, at the far
end of that bin's feed, and its earliest are value port registers, which the value group's lead of 55 ps clocks ahead
of the slices.

11 Power
========

Static IR drop is at most 3% per rail at 1.25 times the power-virus power. Drop is linear in current, so the limit is
3% / 1.25 = 2.4% at the virus power that the IR analysis applies. The drops of the two levels add, and the limit is
shared as 1.6% for the top and 0.8% for each slice, 2.4% in all.

The bumps form an array of 50 um pitch over the whole die with VDD and VSS alternating, so the bumps of one rail are
50 x 1.414 = 70.7 um apart on the diagonal. The top's share of 1.6% is sized for that spacing, the stricter reading of
the bump pitch (design review, R10). Each bump is modelled on the M9 straps under its 16 um pad. M8 and M9 carry the
grid, and M7 straps drop onto each slice's M6 power pins. A slice has M1 and M2 rails and M5 and M6 straps, with a
macro grid over each SRAM. The grid is densest in the middle channel, where the clock buffers meet the scanners.

The IR analysis takes the SRAM power below in place of the kit's Liberty values.

===============  ====================  =========  ===========
Macro            Power at full access  Per slice  Design
===============  ====================  =========  ===========
fakeram_256x128  1.4 mW                4, 5.6 mW  32, 44.8 mW
fakeram7_64x28   0.3 mW                1, 0.3 mW  8, 2.4 mW
===============  ====================  =========  ===========

The activity comes from the power virus (test=virus) over its steady state (section 8.3). It does not access every SRAM
in every cycle, and the macro power above is added to every instance whatever its activity. The power and drop figures
below were measured on the power virus of bench-6, the workload's traffic at one hit in two, except those of
top-route-13, which rest on the virus of section 8.3.

The slice's grid has M5 straps 2.7 um apart and M6 straps 5.4 um apart, with M6 straps midway between them over the
quarter of the slice beside the inner edge and across the parse-state SRAM, whose own macro grid has an M5 strap
every 1.08 um. The first slice drew 56.9 mW on the power virus and dropped 0.94% on each rail at the parse-state SRAM
(slice-ir-1). On the present grid the slice draws 56.5 mW and drops 0.44% on VDD and 0.41% on VSS, within its share
of 0.8% (slice-route-2, build B). The frozen slice of slice-route-3 (2b61c36) draws 68.76 mW on the power virus,
20.83 mW of it in its five SRAMs, and drops 0.56% on VDD and 0.64% on VSS.

The top's channels have M1 and M2 rails. M7 straps of 0.544 um, one of each rail every 10.8 um, cross the die and
drop onto the rails through via stacks of two cut columns. The rails of the middle and north channels and the short
rails of the column channels keep every drop, and those of the south channel every third, staggered from rail to
rail, where the punt lanes cross the strap columns. The middle channel's clock corridor (section 10) has no drop
between the west channel and a strap pitch beyond the last column. M8 and M9 carry 1.8 um straps, one of each rail
every 6 um. The 13 x 13 bumps stand 50 um apart from (34.0, 19.8) um, and each feeds the two or three M9 straps of its
rail under its pad. Along the south and north edges the edge pins keep the stacks off the outermost rails, and the
rows beside a rail that lies more than 19.7 um from a drop take no cells, the corridor's rows among them.

The grid is derived from the cells that stand in the channels. The bumps' pitch fixes M8 and M9, which must put two
straps of each rail under every 16 um pad. M7 must cross every M6 strap of the slices and leave the west channel's
upright tracks to its lanes, which use up to 95% of them, so the 12 um column channels hold one strap of each rail
and one column of stacks each. The clock cells draw the most current of the channels' cells, because they switch
every cycle, so each clock buffer and clock gate stands in the nearest row whose two rails both have a drop within
3 um of it, midway between those drops. The table gives the top's drop at the virus power of 579.7 mW, with the slices
counted at their own run's 68.76 mW each, for every grid that was measured. Setup is the flow's WNS at SS.

==========================================================  ========  ========  =======  ============  =========  ============
Top grid                                                    Drop VDD  Drop VSS  Markers  Latest flop   Setup      Run
==========================================================  ========  ========  =======  ============  =========  ============
M8 and M9 1.6 um every 10 um, bumps of an older outline     24.1%     22.6%     9        590.8 ps      -84.4 ps   top-route-11
bumps and edge rows mended, M8 and M9 1.8 um every 6 um     4.50%     5.17%     5        not measured  -305.1 ps  top-grid-1
top-grid-1 with every drop in the middle and north          2.40%     2.72%     0        641.5 ps      -84.2 ps   top-route-12
top-route-12 with M7 0.288 um every 5.4 um                  2.06%     1.87%     142      not measured  not read   top-grid-3
top-route-12 with M8 1.6 um every 10 um                     2.59%     2.80%     0        626.2 ps      -77.9 ps   top-grid-4
top-grid-4 with every third drop in the middle channel      4.84%     2.73%     0        602.2 ps      -113.9 ps  top-grid-5
top-route-12 with the clock corridor, clock cells at drops  2.79%     2.14%     0        579.1 ps      -46.5 ps   top-clock-6
top-route-13, the clock corridor and the timing fixes       2.13%     2.26%     0        588.6 ps      -2.5 ps    top-route-13
top-route-13, each column channel's straps in its middle    1.81%     8.82%     110      579.0 ps      -0.9 ps    top-ir-1
top-route-13 with M7 in pairs, single pairs in the middle   not run   not run   98       613.7 ps      -36.6 ps   top-ir-2
top-route-13 with M7 in pairs from 2.7 um                   1.75%     2.31%     0        611.5 ps      -0.4 ps    top-ir-3
==========================================================  ========  ========  =======  ============  =========  ============

None meets the top's 1.6%. The worst cells of top-route-12 are hold buffers at the west edge, whose rails lie up to
8 um from the nearest drop in the 12 um column channel, and a clock bin buffer in the south channel, which switches
every cycle on rails of 18 nm. With every third drop in the middle channel, its clock taps drop 4.84%. Halving the
M7 pitch brings every rail of a column channel within about 5 um of a drop, but its stacks crowd the west channel,
where the router then fails.

Top-route-13 and the top-ir trials were measured at 633.1 mW, with the slices at their own run's 74.76 mW
(slice-route-4). In top-route-13 the worst cells of both rails stand next to clock cells. The clock stage sets each
clock cell midway between a drop of each net, and with the nets' M7 straps 5.4 um apart that point is 2.7 um of rail
from both drops. The west channel's clock bin buffer at x = 5.4 um draws about 105 uA through that rail, which lifts
its VSS rail from 7.8 mV at the drop to 15.7 mV, and the north channel's bin buffer drops 15.3 mV on VSS in the same
way. With the west channel's straps side by side in its middle (top-ir-1) the buffer stands 0.33 um from both drops,
and the west channel's worst cells drop 1.30% on VDD and 1.49% on VSS. That trial moved a strap past the end of its
net's M8 straps and another onto an edge pin, and the clock cells of the north and south channels still dropped up to
12.7 mV. M7 straps in pairs of both nets put every clock cell beside both drops. Top-ir-3 routes them clean with setup and
hold no worse, but cells midway between two pairs are then 5.4 um of rail from either net's drop, and the north
channel's drop 1.75% on VDD and 2.31% on VSS. The grid stays that of top-route-13.

The drop inside a slice instance is the top's drop at the instance's power pins plus the slice's own worst drop,
because the slice's own run feeds the slice on its M6 pins at the full supply. The top's share is held to 1.6%, the
slice's to 0.8% and their sum to 2.4%, and the top's own cells to 1.6%. The table gives both shares and their sum for
every instance and rail at the virus power, and the worst of the top's own cells, for the top of top-route-12 (9ef2537)
over the slice of slice-route-3 (2b61c36), as ``make check-ir-in-place`` writes it. The top's voltage table holds one
voltage per slice instance and rail.

=========  ====  ======  =====  ========  =======  ======  =====  ===========  =========
Instance   Rail  Top mV  Top %  Slice mV  Slice %  Sum mV  Sum %  Sum x1.25 %  Check
=========  ====  ======  =====  ========  =======  ======  =====  ===========  =========
u_slice_0  VDD   8.49    1.21   3.95      0.56     12.44   1.78   2.22         met
u_slice_1  VDD   9.84    1.41   3.95      0.56     13.79   1.97   2.46         met
u_slice_2  VDD   8.80    1.26   3.95      0.56     12.75   1.82   2.28         met
u_slice_3  VDD   4.40    0.63   3.95      0.56     8.35    1.19   1.49         met
u_slice_4  VDD   8.54    1.22   3.95      0.56     12.49   1.78   2.23         met
u_slice_5  VDD   9.85    1.41   3.95      0.56     13.80   1.97   2.46         met
u_slice_6  VDD   8.80    1.26   3.95      0.56     12.75   1.82   2.28         met
u_slice_7  VDD   4.42    0.63   3.95      0.56     8.37    1.20   1.49         met
top's own  VDD   16.82   2.40                      16.82   2.40   3.00         miss, top
u_slice_0  VSS   6.46    0.92   4.50      0.64     10.96   1.57   1.96         met
u_slice_1  VSS   7.38    1.05   4.50      0.64     11.88   1.70   2.12         met
u_slice_2  VSS   8.91    1.27   4.50      0.64     13.41   1.92   2.39         met
u_slice_3  VSS   8.71    1.24   4.50      0.64     13.21   1.89   2.36         met
u_slice_4  VSS   6.55    0.94   4.50      0.64     11.05   1.58   1.97         met
u_slice_5  VSS   7.42    1.06   4.50      0.64     11.92   1.70   2.13         met
u_slice_6  VSS   8.98    1.28   4.50      0.64     13.48   1.93   2.41         met
u_slice_7  VSS   8.76    1.25   4.50      0.64     13.26   1.89   2.37         met
top's own  VSS   19.05   2.72                      19.05   2.72   3.40         miss, top
=========  ====  ======  =====  ========  =======  ======  =====  ===========  =========

Every slice instance meets both shares and the sum. The worst is u_slice_6 on VSS at 1.93%, which is 2.41% at 1.25 times
the virus power against 3%, and the same check on top-clock-6 gives the same worst. The top's own cells miss the top's
1.6% on both rails, so the check fails. In top-route-12 they drop 2.40% on VDD at a hold buffer on the west edge and
2.72% on VSS at a clock bin buffer in the south channel. With the clock cells between drops (top-clock-6) the south
channel's worst cell drops 13.79 mV on VSS, and the worst of both rails lies in the west channel, 2.79% on VDD at an
egress register west of a clock bin buffer and 2.14% on VSS at another. The routed top of top-route-13, on the virus of
section 8.3 with the slices at 74.76 mW, drops 2.13% on VDD at a hold buffer on the west edge and 2.26% on VSS at an
egress register in the west channel. Its in-place check was not run, because its stopped sign-off run wrote no report.
Its worst cells stand beside clock cells midway between drops of both nets, as the grid paragraphs above give. The west
channel's bins are therefore cut to 30 um spans, which leaves each of their buffers 6 to 8 loads in place of 14 to 20.
With the same grid, top-route-18 drops 1.83% on VDD in the west channel, in the row of the value group's bin buffer,
and 2.04% on VSS in the north channel (2.28% and 2.37% in top-route-17).

12 Test
=======

12.1 Scan
---------

Every register is a scan register, and every clock gate has a test enable driven by `scan_en`. ASAP7 scan registers
have no asynchronous reset, so the resets are synchronous behind the synchronizers, which are bypassed in test mode.
Chains stay in one clock domain, end on no synchronizer and hold at most 1,200 registers. The scan pins are assigned as
follows.

======================  ============================  ======  ====================================================
Pins                    Bits of scan_in and scan_out  Domain  Chains behind them
======================  ============================  ======  ====================================================
8 per slice, 64 in all  8s to 8s+7 for slice s        clk     32 internal chains per slice, through the compressor
8 of the top            64 to 71                      clk     16 internal chains, through the compressor
1 of the top            72                            pclk    one chain
======================  ============================  ======  ====================================================

That gives 73 scan inputs and 73 scan outputs. The scan outputs are tied to 0 in the RTL. The flops are swapped for
scan flops after the floorplan, and the compressor is inserted and the chains stitched by location after the first
global placement.

12.2 Scan compression
---------------------

A slice holds 27,390 registers, more than 8 chains of 1,200 can take, so each slice has a compressor between its 8 scan
pin pairs and 32 internal chains. Every 4 neighbouring chains form a group (g = 0 to 7) behind `scan_in[g]` and
`scan_out[g]`. The structure is given below, with the chains of the stitch of slice-route-5 and the cells of run
slice-scan-1.

=======================  ===================================================================================
Part                     Content
=======================  ===================================================================================
internal chains          30 chains of 856 registers and 2 of 855, chains 2 and 3 of group 7 (27,390 in all)
spreader                 chain 0 of group g is loaded from `scan_in[g]` through a buffer, chain j (j = 1 to 3)
                         through an XOR2 of `scan_in[g]` and `scan_in[(g+j) mod 8]`
compactor                two levels of XOR2 cells per group give `scan_out[g]` as the XOR of the group's 4
                         chain ends, through a buffer
cells                    48 XOR2 cells (24 in the spreader, 24 in the compactor) and 16 buffers, 9.0 um2 in
                         all
shift                    856 cycles per load and unload, 8.56 us at 100 MHz
=======================  ===================================================================================

`SDFH`, the ASAP7 scan register, has only an inverting output, so every register of a chain inverts the shifted data. A
chain of L registers delivers its bit from shift cycle t at cycle t + L, complemented when L is odd. A chain of 855
registers is therefore one cycle ahead of the 856-register chains, and the pattern generator must model the chain
lengths of the stitch report.

The structure has these limits, which the pattern generator must model:

* Load correlation. The 32 registers at one shift position are loaded from 8 input bits, so at most 8 of them can take
  independent values. A test that needs more specified values at one position is split over several patterns or, in
  the worst case, cannot be loaded. Without the spreader, the 4 chains of a group would hold identical data.
* Aliasing. An even number of errors at one shift position of a group cancels in the XOR and is not seen in that
  pattern. An odd number of errors is always seen.
* Unknowns. An unknown value captured in any register masks its group's output for that shift cycle, and the other 3
  registers at that position are lost. The 64x28 and 256x128 macros are not scanned, so the registers that capture
  their read data are the main source, and the compressor has no masking logic.
* Diagnosis. There is no bypass to the internal chains. A failing bit of `scan_out[g]` names a shift position in 4
  chains, and the failing register is found only across several patterns.
* Flush. With chains of equal length, `scan_out[g]` carries the XOR of `scan_in[g+1]`, `scan_in[g+2]` and
  `scan_in[g+3]` only, because `scan_in[g]` loads all 4 chains of its group and cancels there. A flush still detects a
  break in any one chain, and a stuck `scan_in[g]` shows at the three outputs whose groups also load it.

The top's 10,043 core-clock registers use the same structure with 2 chains per group, 16 chains of 627 or 628
registers behind `scan_in[64+g]` and `scan_out[64+g]` (run top-route-15). The second chain of group g is loaded through
an XOR2 of `scan_in[64+g]` and `scan_in[64+(g+1) mod 8]`, and one XOR2 per group forms the output, so a flush shows
`scan_in[64+(g+1) mod 8]` at `scan_out[64+g]`. The 124 APB-clock registers form one chain without compression on bit 72 (run top-route-15).

12.3 Testbench runs
-------------------

The self-checking testbench drives the top at its ports against the reference model. Its runs are listed below.

==========================  ========================================================================================
Run                         Content
==========================  ========================================================================================
test=workload               the traffic of section 5, case 6, in packets of 1,536 bytes, with the key rate and the
                            byte rate
test=virus                  the power virus of section 8.3, with the key rate, the byte rate, the cycle count and
                            the steady state, the run that gives the activity for power
test=value_bound            the workload's traffic at one hit in two, the value channels' occupancy and the key
                            rate that they allow (section 8.3)
test=linerate               packets up to 1,536 bytes to random slices of each row, bytes per cycle into every slice
test=fabric                 a row's slices interleaved on a value channel with a 5,000-byte head value
test=misses                 slices 3 and 7 with all misses and with one hit in two, and the entry occupancy
test=fence                  set k, set k, get k and delete k, get k, with the fence clear written while the later
                            command is in flight, presetn then rst_n pulsed during a clear, and a core reset of
                            three cycles between a clear's write and its request, which is answered as dropped
test=core_reset             rst_n in a data block, with lookups outstanding and beats in the ingress buffer, an
                            access in the first cycle after release, and the credits afterwards
test=apb_reset              presetn alone in mid traffic, the register defaults, and an access in the first pclk
                            after release
test=edge                   commands split across packets and beats, data blocks holding CR and LF, over-long lines,
                            unknown commands, keys of 128 and 129 bytes and a value of 15,000 bytes on every slice,
                            get with no key, value errors, values piled up behind blocked egress, cases 1, 2 and 4
                            of section 5, isolated keys for the lookup latency, keys of 1 to 128 bytes cut by a
                            packet end at every point and timed at the ports against the same keys within one
                            packet, and a punt load above the punt port's rate, in which each row must take at least
                            40% of the port's beats
test=random, seeds 1 and 2  a random mix of commands with random ready throttling
==========================  ========================================================================================

In every run the testbench checks that no port accepts or offers a transfer during a reset. A scan shift simulation
through every chain and a four-state simulation, in which no control output is unknown after reset, run beside the
testbench.

The slice's assertions judge its state only once `rst_n` has been low at three rising edges of `clk` in a row, because
the unreset copies of the reset in the top and in the slice can hold their power-up values for up to three edges of a
two-state simulation. A unit test of the slice starts it from three random power-up states and from all ones, with
`rst_n` high at the first edge, and fails on any assertion.

13 Resets
=========

Each clock domain has its own reset, and either can be pulsed alone while the other domain runs. A reset is asserted
asynchronously and released through a two-flop synchronizer, so the logic behind a port leaves reset a few clock edges
after the pin is released. The interface specification, section 6, gives the number of edges and the first transfer
that is accepted.

A core reset (`rst_n`) alone clears the slices, the lanes, the parse-state valid bits, the fences, the sequence
numbers and the top's core registers. Every beat in the ingress buffers and lanes is dropped, and every reply or
punted command still in the engine is lost. The APB registers keep their values. A fence clear pending in the core
when `rst_n` is asserted is answered as dropped once the core is out of reset, and FENCE_STATUS bit 2 records it. The
hash engine, and the memory fabric's read path that serves Ballast-KVP, share `rst_n` with it, so no lookup response
or value beat from before a core reset arrives after it. The classifier also takes `rst_n` and reloads 4 credits per
slice after it.

An APB reset (`presetn`) alone returns the APB registers to their defaults while traffic continues. A fence clear in
flight is either completed in the slice or dropped, never done in part, and its answer is not reported after the
reset. The fences themselves stand in the core and are not touched.

While the logic behind a port is in reset the port accepts no transfer and offers none, as the interface
specification, section 6, details.
