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

The key rate of 0.5 keys per cycle per slice rests on a round trip of 48 cycles from the request leaving Ballast-KVP's
port to the response arriving. A longer round trip lowers the key rate in proportion once all 28 entries are in use
(specification, section 8.2).

4 Memory fabric
===============

Value channel c carries only the values of row c's slices. Every value read for slice s uses read ID s, and the fabric
returns the values of one slice in the order of that slice's hits. Values of different slices of a row may interleave
in any order. A hit of length L returns ceil(max(L,1)/64) beats, the data from byte 0, the last beat partial and
`rlast` on it, so a value of length 0 still takes one beat. A nonzero `rresp` marks the beat as an error. The data is
still forwarded, and the reply carries the error on its last beat.

`value{c}_rready` falls when a slice of the row cannot take a beat. That happens when the slice's reorder buffer is
full and its head reply waits for egress, so back-pressure from the packet builder can hold a whole row's value
channel.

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
compactor to 32 internal chains of 833 or 834 registers (the specification, section 12.2), so a slice load takes 834
shift cycles. No chain holds more than 1,200 registers. In shift mode `scan_en` and `test_mode` are 1, the chains shift
at 100 MHz on `clk` and `pclk`, and `test_mode` drives the resets straight from their pins, past the synchronizers.
