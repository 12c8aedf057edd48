.. ----------------------------------------------------------------------------
.. mutants-3.rst  Value line end lost in the Yosys-read model
.. ----------------------------------------------------------------------------

======================================================
mutants-3: value line end lost in the Yosys-read model
======================================================

Run ``signoff run signoff/kvp_slice.toml --only mutants --out build/sm -j 2`` at commit 8dea1cc and again at 81cd43e,
the commit of the change, with ``make -C tests/unit/reply`` and ``signoff run signoff/ballast_kvp.toml --only
lock,design,bench --out build/sb -j 2`` at 81cd43e.

1 Cause
=======

The slice's mutant check reads the RTL with Yosys, writes it out with ``write_verilog`` and runs the top bench on that
model in Verilator. With no mutant on, the workload run failed on the first reply of slice 0::

  BENCH FAIL cycle 143: egress slice 0 connection 0 seq 0: byte 25 of the reply differs,
    got 'VALUE<20>k0_1zzz<20>59222<20>2<0d><0a>RT<00><00>END<0d><0a>',
    expected 'VALUE<20>k0_1zzz<20>59222<20>2<0d><0a>RT<0d><0a>END<0d><0a>'

The same run passes on the RTL and on the netlists, so only the CR LF after a value's last row was lost. The response
assembler placed the line end with two stores at a variable offset::

  value_piece[8*value_bytes +: 8]          = CR;
  value_piece[8*(6'(value_bytes) + 1) +: 8] = LF;

Yosys reads these correctly, as a byte mask and a ``$shiftx`` of the constant at offset ``-8*value_bytes``. Its
``eval`` of the block gives ``0a0d`` behind the value bytes, and so does Icarus Verilog on the written model. The
written model holds the shift as a part-select that lies partly below bit 0::

  assign _05196_ = - { _05130_, 3'h0 };
  wire [7:0] _22178_ = 8'h0d;
  assign _05197_ = _22178_[$signed(_05196_) +: 384];

Verilator 5.046 reads such a part-select as if its offset were zero. A four-line test gives ``0000000d`` for
``cr[-16 +: 32]``, where Icarus Verilog gives ``xx0dxxxx``. The CR and LF therefore land in byte 0 and are masked
away. No other store in the slice is written with a negative offset: the other 34 part-selects with a ``$signed``
offset in the written model are zero-extended and lie inside their vectors.

2 Change
========

The line end is now set in a loop over bytes 0 to 17, each byte compared with ``value_bytes``. Because
``value_bytes`` is at most 16 whenever ``value_final`` holds, the logic is unchanged. A SAT miter of the old and the new
block, both as Yosys reads them, proves them equal for all inputs, and the same miter with LF one byte late fails. The
written model of the new block has no ``$signed`` part-select and matches the RTL in Verilator for ``value_left`` of 0
to 39, where the old one differed in 17 of the 40 values.

3 Result
========

The table below gives the first failure of the workload run on the Yosys-read model.

=========  =================================================================  ==========================
Commit     First failure with no mutant on                                    Reply content
=========  =================================================================  ==========================
8dea1cc    cycle 143, byte 25 of the first reply of slice 0                   line end lost
81cd43e    cycle 3545, slice 0 took 15.761 bytes per cycle, below 16          same as the RTL
=========  =================================================================  ==========================

At 81cd43e the workload run on the Yosys-read model prints the same lines as on the RTL, apart from the sign-off
command's own markers, and the other nine runs pass. The check still stops before its draw, now on the workload run's
byte-rate miss, which the top bench shows on the RTL too (15.761 bytes per cycle on slice 0, and the pending miss of
the workload run). The reply unit bench passes all 33 cases, and the top bench passes 13 of its 14 items, failing only
on that byte rate.

4 Draw without the workload run
===============================

To see the draw behind that miss, the check was run once more with a copy of the slice's configuration whose bench
lacks the workload run (``--out build/smd``, not committed). This draw does not count for sign-off. It took 1,280 s and
gave the figures below.

=========  ==========  ======  =========  ==========
Draw       Mutants     Caught  Share      Bar
=========  ==========  ======  =========  ==========
all        30          24      80%        85%, fail
control    20          18      90%        70%, pass
=========  ==========  ======  =========  ==========

None of the eight survivors was proved equivalent, and each still wants a better test. They are listed below as the
check printed them.

======  =======  =================================================================================================
Number  Draw     Place and change
======  =======  =================================================================================================
4       all      kvp_line_carry.sv:699, bit 3 of ``pair_word.bytes`` inverted in ``5'(lane) < pair_word.bytes``
9       all      kvp_lane_stage.sv:249, bit 1 of the reset value of ``local_waits`` inverted
14      all      kvp_clock_gate.sv:11, clock pin of the clock gate of ``u_get_fanout.g_end_row[0]`` inverted
20      all      kvp_get_fanout, bit 13 of the ``reply_error`` clear inverted
23      all      kvp_response_assembler, bit 0 of a constant of the ``word_last`` write inverted
29      all      kvp_get_fanout.sv:792, bit 2 of the ``errors`` store of ``done_errors`` stuck at 1
90      control  kvp_egress_gearbox.sv:81, ``skid_valid | push`` stuck at 1 in ``main_load``
109     control  kvp_token_align.sv:716, ``start > here`` inverted in ``carry_length``
======  =======  =================================================================================================
