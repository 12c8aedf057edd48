..
   ----------------------------------------------------------------------------
   interface.rst  Ports, registers and port behaviour of Ballast-KVP
   ----------------------------------------------------------------------------

=====================================
Ballast-KVP interface specification
=====================================

1 Ports of the engine
=====================

The engine `ballast_kvp` takes memcached text commands from the classifier on two ingress streams, answers `get`
commands through the hash engine (lookup ports) and the memory fabric (value ports), and returns the replies to the
packet builder on two egress streams. Every other command leaves intact on the punt port to host DMA. The host reads
and writes the registers through APB. Stream r (r = 0, 1) serves row r, which holds slices 4r to 4r+3. A port name
written with `{r}` or `{c}` stands for both of its instances.

Every port is sampled and driven on the rising edge of `clk`, except the APB ports, which use `pclk`. A valid and
ready pair transfers a beat when both are high at a rising clock edge, and valid never waits for ready. Bytes are
numbered from 0, and byte i of a data bus is in bits 8i+7 to 8i.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=========  ===  =====  =============================================================================================
Port       Dir  Width  Meaning
=========  ===  =====  =============================================================================================
clk        in   1      core clock, 943 ps, at the southwest corner
pclk       in   1      APB clock, 10 ns, asynchronous to clk
rst_n      in   1      core reset, active low, asserted asynchronously, released through a synchronizer
presetn    in   1      APB reset, active low, asserted asynchronously, released through a synchronizer
scan_en    in   1      scan shift enable, 0 in functional mode
test_mode  in   1      test mode, 0 in functional mode
scan_in    in   73     chain inputs, bits 8s to 8s+7 for slice s, 64 to 71 for the top's clk domain, 72 for its pclk
                       domain
scan_out   out  73     chain outputs in the same order
=========  ===  =====  =============================================================================================

1.2 Ingress
-----------

Each ingress stream is an AXI4-Stream of 512 bits from the classifier, with a credit per slice beside it.

=================  ===  =====  =====================================================================================
Port               Dir  Width  Meaning
=================  ===  =====  =====================================================================================
ingress{r}_tvalid  in   1      beat valid
ingress{r}_tready  out  1      high except while the logic behind the port is in reset
ingress{r}_tdata   in   512    command bytes
ingress{r}_tkeep   in   64     valid bytes, contiguous from byte 0 (2^n - 1 with n at least 1)
ingress{r}_tlast   in   1      last beat of a packet
ingress{r}_tdest   in   3      slice, with tdest[2] equal to r
ingress{r}_tid     in   6      connection within the slice
ingress{r}_tuser   in   1      open flag, 1 on the first packet of a newly opened connection, sampled on the
                               packet's first beat
ingress_credit     out  8      bit s pulses for one cycle for each beat that leaves slice s's ingress buffer
=================  ===  =====  =====================================================================================

1.3 Egress
----------

Each egress stream is an AXI4-Stream of 512 bits to the packet builder and carries the replies of its row.

================  ===  =====  ======================================================================================
Port              Dir  Width  Meaning
================  ===  =====  ======================================================================================
egress{r}_tvalid  out  1      beat valid
egress{r}_tready  in   1      the packet builder takes the beat
egress{r}_tdata   out  512    reply bytes from byte 0
egress{r}_tkeep   out  64     valid bytes, contiguous from byte 0
egress{r}_tlast   out  1      last beat of a reply
egress{r}_tid     out  9      slice in bits 8 to 6, connection in bits 5 to 0
egress{r}_tuser   out  17     error in bit 16, meaningful on the tlast beat only, and the command's sequence number
                              in bits 15 to 0
================  ===  =====  ======================================================================================

1.4 Lookup
----------

Each slice has its own lookup request and response channel to the hash engine. Slice s uses bit s of the one-bit
signals and the field s of the wider ones. Once raised, `lookup_req_valid` stays high and the beat's fields stay
unchanged until the hash engine takes the beat.

=================  ===  =======  ============================================================================
Port               Dir  Width    Meaning
=================  ===  =======  ============================================================================
lookup_req_valid   out  8        request beat valid
lookup_req_ready   in   8        the hash engine takes the beat
lookup_req_key     out  8 x 128  key bytes of slice s in bits 128s+127 to 128s, key byte 0 in the lowest byte
lookup_req_bytes   out  8 x 5    valid bytes in the beat, 1 to 16
lookup_req_last    out  8        last beat of a key
lookup_rsp_valid   in   8        response valid, one response per key, in request order, with no ready
lookup_rsp_hit     in   8        the key was found
lookup_rsp_flags   in   8 x 32   the item's flags
lookup_rsp_length  in   8 x 20   the value's length in bytes
=================  ===  =======  ============================================================================

1.5 Value read
--------------

Two AXI4 read-data channels of 512 bits bring the values from the memory fabric. Channel c carries the values of row
c's slices only. A hit's first value beat may arrive from the cycle in which its lookup response is valid at the port.
The slice takes a beat only once it holds the hit's length, so a beat that reaches it earlier waits in the row's value
lane and holds back the beats behind it. The values of different slices of a row may come in any order, but the key
rate and the line rate hold only for the serving orders and first-beat edges that the integration notes, section 4,
require of the fabric.

===============  ===  =====  ===============================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ===============================================================================
value{c}_rvalid  in   1      beat valid
value{c}_rready  out  1      low while the logic behind the port is in reset or the row's value lane is full
value{c}_rdata   in   512    value bytes from byte 0
value{c}_rid     in   3      slice
value{c}_rlast   in   1      last beat of a value
value{c}_rresp   in   2      nonzero marks an error
===============  ===  =====  ===============================================================================

1.6 Punt
--------

The punt port is an AXI4-Stream of 512 bits to host DMA and carries the punted commands of both rows.

===========  ===  =====  ===============================================================
Port         Dir  Width  Meaning
===========  ===  =====  ===============================================================
punt_tvalid  out  1      beat valid
punt_tready  in   1      host DMA takes the beat
punt_tdata   out  512    command bytes from byte 0, at most 32 per beat
punt_tkeep   out  64     valid bytes, contiguous from byte 0, with tkeep[63:32] always 0
punt_tlast   out  1      last beat of a punted command
punt_tid     out  9      slice in bits 8 to 6, connection in bits 5 to 0
punt_tuser   out  16     the command's sequence number
===========  ===  =====  ===============================================================

1.7 APB
-------

The APB port follows APB3 with `pslverr` on the `pclk` clock.

===========  ===  =====  ========================
Port         Dir  Width  Meaning
===========  ===  =====  ========================
apb_psel     in   1      select
apb_penable  in   1      access phase
apb_pwrite   in   1      write
apb_paddr    in   12     byte address
apb_pwdata   in   32     write data
apb_prdata   out  32     read data
apb_pready   out  1      always 1, no wait states
apb_pslverr  out  1      error response
===========  ===  =====  ========================

2 Registers
===========

The registers sit in the `pclk` domain and are 32 bits wide. The register map is given below.

=======  ============  ==============  ==========  ====================================
Address  Name          Access          Reset       Content
=======  ============  ==============  ==========  ====================================
0x000    ID            read only       0x4B565001  identification
0x004    SCRATCH       read and write  0x00000000  free for software
0x010    FENCE_CLEAR   write only      none        fence clear request, reads return 0
0x014    FENCE_STATUS  read only       0x00000000  state and result of the fence clears
=======  ============  ==============  ==========  ====================================

Every other address, an unaligned one included, returns 0 on a read with `pslverr` set, and a write to it changes
nothing and also sets `pslverr`. A write to ID or FENCE_STATUS changes nothing and completes without `pslverr`. The
fields of FENCE_CLEAR and FENCE_STATUS are given below. Bits not listed are ignored on a write and read as 0.

============  =====  ==========  ==========================================================
Register      Bits   Field       Meaning
============  =====  ==========  ==========================================================
FENCE_CLEAR   15:0   sequence    sequence number of the command that the host has completed
FENCE_CLEAR   21:16  connection  connection within the slice
FENCE_CLEAR   26:24  slice       slice
FENCE_STATUS  0      busy        a clear is in flight
FENCE_STATUS  1      lifted      the last ended clear lifted the fence
FENCE_STATUS  2      dropped     the last ended clear was dropped by a core reset
FENCE_STATUS  31:16  completed   number of clears ended since the APB reset, wrapping
============  =====  ==========  ==========================================================

A write of FENCE_CLEAR starts a clear and sets busy. While busy is 1, lifted and dropped keep the answer of the
previous clear, or 0 after an APB reset. When the slice's answer has come back, busy returns to 0, lifted and dropped
give the answer, and completed counts up by one, all in the same pclk cycle. A write of FENCE_CLEAR while busy is 1 is
ignored and sets `pslverr`.

3 Command handling
==================

3.1 Streams and lines
---------------------

The ingress bytes of one connection form one stream, the packets concatenated in order. A slice's packets arrive whole
and in order, while beats of packets for different slices may interleave on a stream. The classifier holds 4 credits
for each slice, spends one on every beat that it sends to the slice, and gets one back with each pulse of
`ingress_credit[s]`. The ready signal of a stream is low only during a reset, so a beat with a credit is never held
back.

Lines end at LF. Tokens are separated by runs of space, CR or LF, so a CR counts as a separator. The first token of a
line decides how the line is handled.

3.2 Get
-------

A line whose first token is exactly `get` and which holds at least one key is handled in the slice, unless its
connection is fenced (section 3.5). Keys are 1 to 128 bytes long. Each key goes to the hash engine as ceil(length/16)
request beats, of which every beat but the last carries 16 bytes. The hash engine answers each key once, in request
order, and a slice never has more than 28 keys (`PENDING_ENTRIES`) awaiting a response. A hit of length L comes back
as ceil(max(L,1)/64) beats on the row's value channel, with `rid` equal to the slice, the last beat partial and
`rlast` on it. The values of one slice arrive in the order of its hits.

The reply holds, for each key in order that hits, the block below, followed by `END\r\n`. Flags and length are written
in decimal without leading zeros. A key that misses adds nothing to the reply.

::

   VALUE <key> <flags> <bytes>\r\n<data>\r\n

A key longer than 128 bytes discards the rest of its line, and the reply ends with
`CLIENT_ERROR bad command line format\r\n` in place of `END\r\n`. The keys before it are still answered. A `get`
without a key gets the reply `ERROR\r\n`. A reply leaves on the row's egress stream as one packet, with `tid` set to
the slice and connection and `tuser` holding the command's sequence number on every beat. A beat holds the bytes of
one reply only.

A value beat with a nonzero `rresp` is still sent as data, and the error bit is set on the last beat of its reply.

3.3 Punt
--------

A line is punted intact unless its first token is exactly `get` (a `get` without a key is answered `ERROR` by the
slice), and every line of a fenced connection is punted. That covers `gets`, the storage and delete commands, unknown
commands and lines without a token.
The punted bytes run from the first byte of the first token through the LF, so separators ahead of the first token
are never punted, however many there are. A line without a token, made only of spaces and CR, is punted from its first
byte through the LF when at most 128 bytes come before the LF. A longer line without a token is punted as its LF alone,
one byte, because the slice holds at most 128 bytes of a line whose first token has not been seen (section 3.7).

For `set`, `add`, `replace`, `append`, `prepend` and `cas`, a data block follows the line when the line's fifth token
is a decimal number of 1 to 7 digits whose value N is at most 1,048,576. The data block is the next N + 2 bytes after
the LF, whatever they hold, and it is punted with its line as one punted command. In every other case no data block
follows.

A punted command leaves as one packet on the punt port, with at most 32 bytes per beat, `tid` set to the slice and
connection and `tuser` holding its sequence number. A beat holds the bytes of one command only. A punted command
leaves the slice only after every key that the slice sent for lookup ahead of the punted command, whatever its
connection, has completed, that is after its miss response or the last beat of its value has arrived.

3.4 Sequence numbers
--------------------

Each command, a line with its data block if it has one, takes the connection's next sequence number. The numbers are
16 bits wide, start from 0 after a core reset or an open flag, and wrap. Replies and punted commands carry them, so
the packet builder can order the replies of both ports.

3.5 Fences
----------

A punted command fences its connection and records its sequence number. While the fence stands, every command on the
connection is punted, `get` included. A clear written to FENCE_CLEAR lifts the fence only when its slice, connection
and sequence number match the standing fence, and otherwise changes nothing. FENCE_STATUS lifted tells which happened.

3.6 Open flag
-------------

An open flag on a packet clears the connection's parse state, carried bytes, sequence number and fence before the
packet is parsed. The classifier sets it only on a connection index whose replies and punted commands have all left
the engine and for which no fence clear is in flight.

3.7 Unfinished lines
--------------------

A line may end in a later packet of its connection. At a packet end the slice carries the unfinished token, at most
128 bytes, and an open `get` continues with the next packet. Keys already looked up are never looked up again.
Separators that open a line are carried up to 128 bytes and dropped beyond that, and they never count against the
token that follows them.

4 Lane beat formats
===================

Inside a row the traffic runs through the slices as lanes of registered stages. The fields of a lane beat are listed
below. The hop count of an ingress or value beat is the destination column, decremented by each stage that passes it.
The hop count of an egress or punt beat starts at 0 in its source slice and is incremented by each stage that passes
it, so it gives the source column at the west end.

=======  =====  ====  =========================================
Lane     Field  Bits  Meaning
=======  =====  ====  =========================================
ingress  data   512   command bytes from byte 0
ingress  bytes  7     valid bytes, 1 to 64
ingress  last   1     last beat of a packet
ingress  open   1     open flag of the packet
ingress  conn   6     connection
ingress  hops   2     columns still to pass
value    data   512   value bytes from byte 0
value    last   1     last beat of a value
value    error  1     rresp was nonzero
value    hops   2     columns still to pass
egress   data   512   reply bytes from byte 0
egress   bytes  7     valid bytes, 1 to 64
egress   last   1     last beat of a reply
egress   error  1     error flag of the reply, on the last beat
egress   conn   6     connection
egress   seq    16    sequence number
egress   hops   2     columns passed
punt     data   256   command bytes from byte 0
punt     bytes  6     valid bytes, 1 to 32
punt     last   1     last beat of a punted command
punt     conn   6     connection
punt     seq    16    sequence number
punt     hops   2     columns passed
=======  =====  ====  =========================================

The ingress lane has no ready, because the credits keep the ingress buffers from overflowing. The value, egress and
punt lanes have a ready signal against the flow of data. An egress or punt stage gives its own slice's beats at least
one slot in four and otherwise passes through traffic first.

5 Slice ports
=============

The slice `kvp_slice` has the parameter `PENDING_ENTRIES` (28). Port names begin with the lane and the edge, with `_w_`
for west, `_e_` for east and `_n_` for the inner edge. Every slice output comes from a register, the lanes' valid and
ready outputs through one gate that joins two registers. The ports of the west end of the ingress and value lanes and of
the east end of the egress and punt lanes are listed below. The other end of each lane has the same signals in the other
direction (`ing_e_*`, `val_e_*`, `eg_w_*`, `pu_w_*`), with its ready as an input.

==================  =============  ==========  =====================================================================
Port                Dir            Width       Meaning
==================  =============  ==========  =====================================================================
clk                 in             1           core clock
rst_n               in             1           core reset, synchronous, synchronized by the top
scan_en             in             1           scan shift enable
test_mode           in             1           test mode
scan_in             in             8           chain inputs
scan_out            out            8           chain outputs, tied to 0 in the RTL
ing_w_valid         in             1           ingress beat valid, no ready
ing_w_data          in             512         command bytes
ing_w_bytes         in             7           valid bytes, 1 to 64
ing_w_last          in             1           last beat of a packet
ing_w_open          in             1           open flag (tuser)
ing_w_conn          in             6           connection
ing_w_hops          in             2           columns still to pass
ingress_credit      out            1           pulse for each beat that leaves the ingress buffer, inner edge
val_w_valid         in             1           value beat valid
val_w_ready         out            1           value beat taken
val_w_data          in             512         value bytes
val_w_last          in             1           last beat of a value
val_w_error         in             1           error response
val_w_hops          in             2           columns still to pass
val_n_*             in, ready out  as val_w_*  second value input on the inner edge, used by slice 0 only and tied
                                               to 0 elsewhere
eg_e_valid          in             1           egress beat valid
eg_e_ready          out            1           egress beat taken
eg_e_data           in             512         reply bytes
eg_e_bytes          in             7           valid bytes, 1 to 64
eg_e_last           in             1           last beat of a reply
eg_e_error          in             1           error flag of the reply
eg_e_conn           in             6           connection
eg_e_seq            in             16          sequence number
eg_e_hops           in             2           columns passed
pu_e_valid          in             1           punt beat valid
pu_e_ready          out            1           punt beat taken
pu_e_data           in             256         command bytes
pu_e_bytes          in             6           valid bytes, 1 to 32
pu_e_last           in             1           last beat of a punted command
pu_e_conn           in             6           connection
pu_e_seq            in             16          sequence number
pu_e_hops           in             2           columns passed
lookup_req_valid    out            1           lookup request beat valid, inner edge
lookup_req_ready    in             1           lookup request beat taken
lookup_req_key      out            128         key bytes
lookup_req_bytes    out            5           valid bytes, 1 to 16
lookup_req_last     out            1           last beat of a key
lookup_rsp_valid    in             1           lookup response valid, inner edge
lookup_rsp_hit      in             1           the key was found
lookup_rsp_flags    in             32          the item's flags
lookup_rsp_length   in             20          the value's length in bytes
fence_clear_valid   in             1           one-cycle clear request from the top
fence_clear_conn    in             6           connection of the clear
fence_clear_seq     in             16          sequence number of the clear
fence_clear_done    out            1           one-cycle answer to a clear
fence_clear_lifted  out            1           with done, the fence stood with that sequence number and is now
                                               lifted
==================  =============  ==========  =====================================================================

The top ties the unused lane ends to 0 and their ready inputs to 1.

The slice inputs go straight into a register or a clock gate's enable, except those below, which pass logic first.

=========================================  =====================================================================
Inputs                                     Logic before the register or clock gate
=========================================  =====================================================================
lookup_req_ready                           the lookup port's load check, into the clock-gate enables of its
                                           request register and key rows, the request valid and the entry count
val_w_valid, val_n_valid, eg_e_valid,      the lane stage's take, pass and slot choice, into the clock-gate
pu_e_valid, val_e_ready, eg_w_ready,       enables of its main, skid and output registers and their valid bits
pu_w_ready
ing_w_hops, val_w_hops, val_n_hops,        the hop compare and count, into the hop registers
eg_e_hops, pu_e_hops
val_w_* and val_n_* data, last and error,  a multiplexer (skid or incoming beat, own or passing beat, and the
eg_e_* and pu_e_* payload                  inner or west value input) into the beat registers
=========================================  =====================================================================

`ing_w_valid` and `fence_clear_valid` drive clock-gate enables directly. The specification, section 7, gives the
part of the cycle that these paths have.

6 Resets at the ports
=====================

The specification, section 13, gives what each reset clears. From the third rising edge of `clk` after `rst_n` falls,
and until the logic behind it has left reset, a port of the core accepts no transfer and offers none.
`ingress{r}_tready` and `value{c}_rready` are low, no credit is returned, and `egress{r}_tvalid`, `punt_tvalid` and
`lookup_req_valid` are low. A beat that transfers between the fall of `rst_n` and that edge is lost with the rest of the
engine's state. After the release, `ingress{r}_tready` and `value{c}_rready` rise no later than the fifth rising edge of
`clk` after `rst_n` rises (the fourth in a directed simulation of the RTL at 2d02ef6, in which `rst_n` never meets an
edge's setup window), and the first beat offered in the cycle after that edge is accepted.

The APB registers leave reset no later than the third rising edge of `pclk` after `presetn` rises. The host may start
the setup phase of its first transfer in the cycle that follows that edge, and that transfer is performed. A transfer
started earlier is not performed, its `prdata` and `pslverr` carry no meaning, and the host must not start one.

7 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or resource is given below. Where the order is
free, any order is correct, and the testbench must accept every one.

+--------------------------------------+------------------------------------------------------------------------------+
| Case                                 | Outcome                                                                      |
+======================================+==============================================================================+
| Two keys in one get, the same key or | Both are looked up, in the order of the line, and answered in that order. A  |
| different ones                       | key given twice is looked up twice and, when it hits, gets two VALUE blocks. |
+--------------------------------------+------------------------------------------------------------------------------+
| Gets of different connections in one | Lookups follow the order in which the keys reach the slice. A key reaches    |
| slice                                | the slice with the byte that ends it, which may come in the connection's     |
|                                      | next packet. Value blocks leave in lookup order whatever their connection,   |
|                                      | and each reply's END leaves when its line has ended, so beats of different   |
|                                      | connections interleave on egress by tid.                                     |
+--------------------------------------+------------------------------------------------------------------------------+
| Beats of different slices of a row   | The order is free. Every column gets at least a quarter of its lane, and the |
| on egress, or of the two rows on the | punt port alternates fairly between the rows. The beats of one connection    |
| punt port                            | stay in order.                                                               |
+--------------------------------------+------------------------------------------------------------------------------+
| A reply and a punted command of one  | They leave on different ports, and their order is free. The sequence numbers |
| connection                           | order them.                                                                  |
+--------------------------------------+------------------------------------------------------------------------------+
| A punted command after a get of the  | The punted command leaves only after every key that the slice sent for       |
| same slice                           | lookup ahead of it, whatever its connection, has its miss response or its    |
|                                      | value's last beat. The get's reply may still be waiting for egress.          |
+--------------------------------------+------------------------------------------------------------------------------+
| A fence clear against a punt in      | The fence is set when the slice decides to punt a command, before its first  |
| flight                               | beat reaches the punt port. A clear whose sequence number is not the         |
|                                      | recorded one does nothing and ends with lifted 0. A set and a clear in the   |
|                                      | same cycle leave the fence set with the new number, and the clear ends with  |
|                                      | lifted 0.                                                                    |
+--------------------------------------+------------------------------------------------------------------------------+
| A fence clear against a command on   | A command that the slice decides while the clear is in flight may be punted  |
| the fenced connection                | or handled. A command decided after a clear that ended with lifted 1 is      |
|                                      | handled normally until the next punt fences the connection again.            |
+--------------------------------------+------------------------------------------------------------------------------+
| A fence clear against an open flag   | The open flag removes the fence. A clear lifts a fence whenever its number   |
|                                      | equals the recorded one, so a clear for the old connection that lands after  |
|                                      | the flag lifts a fence of the new connection with the same number and ends   |
|                                      | with lifted 1. Otherwise it changes nothing and ends with lifted 0. The      |
|                                      | classifier and the host avoid the first case by reopening an index only when |
|                                      | no clear of it is in flight (section 3.6).                                   |
+--------------------------------------+------------------------------------------------------------------------------+
| Two writes of FENCE_CLEAR            | The second write while busy is 1 is ignored and sets pslverr. The host waits |
|                                      | for busy to read 0 before the next clear.                                    |
+--------------------------------------+------------------------------------------------------------------------------+
| A write of FENCE_CLEAR as the first  | The write is accepted as a new clear. A clear that was in flight when        |
| transfer after an APB reset          | presetn fell is completed in the slice or dropped, never done in part, and   |
|                                      | its answer neither ends the new clear nor shows in FENCE_STATUS.             |
+--------------------------------------+------------------------------------------------------------------------------+
| A fence clear against a core reset   | A clear pending in the core when rst_n falls, or written while the core is   |
|                                      | in reset, ends once the core is out of reset, with dropped 1 and lifted 0,   |
|                                      | and never acts on a slice. Busy stays 1 until then. The core reset removes   |
|                                      | every fence in any case. A write whose access phase ends before the second   |
|                                      | rising edge of pclk after rst_n rises counts as written in reset. At the     |
|                                      | stated clocks, one that ends at that edge may be dropped or performed, and a |
|                                      | later one is performed.                                                      |
+--------------------------------------+------------------------------------------------------------------------------+
| Credits against a core reset         | No credit is returned while the core is in reset, and a pulse in the last    |
|                                      | cycles before the reset may be lost. The classifier takes rst_n, drops its   |
|                                      | count and holds 4 credits per slice after the release. Beats in the ingress  |
|                                      | buffers are lost.                                                            |
+--------------------------------------+------------------------------------------------------------------------------+
| A packet cut by a core reset         | The classifier sends no further beat of it after the release. The next beat  |
|                                      | that it sends to the slice starts a packet.                                  |
+--------------------------------------+------------------------------------------------------------------------------+
| A reply or punted command cut by a   | Its packet ends without tlast. The packet builder and host DMA discard an    |
| core reset                           | open packet of the engine when rst_n falls.                                  |
+--------------------------------------+------------------------------------------------------------------------------+
| A value error after its VALUE header | The data is still sent, and the error bit is set on the last beat of the     |
| has left                             | reply.                                                                       |
+--------------------------------------+------------------------------------------------------------------------------+
| An open flag while replies or punted | Not allowed. Replies and punted commands whose command was complete before   |
| commands of the old connection are   | the open flag still leave whole, with their old sequence numbers and ahead   |
| outstanding                          | of the new connection's. A get line left unfinished by the old connection is |
|                                      | abandoned, and the framing of its reply is not defined.                      |
+--------------------------------------+------------------------------------------------------------------------------+
| Egress back-pressure against the     | When a slice's reorder buffer is full and its head reply waits for egress,   |
| value channel                        | the slice stops taking value beats, and value{c}_rready may stay low for the |
|                                      | whole row until egress moves.                                                |
+--------------------------------------+------------------------------------------------------------------------------+
