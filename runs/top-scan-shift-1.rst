.. ----------------------------------------------------------------------------
.. top-scan-shift-1.rst  Scan shift through every chain of the top
.. ----------------------------------------------------------------------------

=====================================================
top-scan-shift-1: every chain of the top shifts clean
=====================================================

The simulator ran ``tests/scan/tb_top_scan_shift.sv`` (``make top-scan-shift``, 4 threads) on the top's netlist
written from its detailed placement (stage 7, flow at e3ee7ec) with the routed slice's netlist (stage 11, flow at
20bb2fa) in each of the eight slices, the kit's RVT cell models and the project's SRAM models. The scan map comes
from the two stitch reports: 256 slice chains behind 64 pin pairs and 17 chains of the top behind 9. Random data
shifts for 2,600 cycles, and every scan output is compared with the XOR of its chains' heads from as many cycles
before as the chain is long.

1 First run, on an old database
===============================

The bench was first run on the database of top-scan-5 (1cc6710). All 64 slice outputs matched, and all 9 outputs of
the top's own chains stayed unknown::

  scan shift: cycle 834 scan_out[66] = x, expected 1
  scan shift: 2600 cycles, 273 chains of 834 flops at most, 128918 output bits compared, 15894 mismatches

The unknowns began at the first register behind an inferred clock gate. That database took its scan stage from a copy
made before the clock gates' test enables were moved to ``scan_en`` (06220f2): its stage log reports no moved gate,
and the gates' test enables were still tied low, so in shift a gate passed the clock only when its functional enable
happened to be high. The copy carried new dates, so make did not redo the stage. Make now compares the sources'
content (``scripts/content_dates.py``). The timing and routing figures of top-scan-5 came from that database too, and
were not measured again here.

2 Result
========

On the rebuilt top, whose scan stage moved 177 clock gates to ``scan_en``, every chain shifts clean. With one
predicted chain length off by one (``+skew=260``, a core-clock chain of the top) the bench fails, as it must.

=====================  ===========  ================  ===========  ========
Run                    Chains       Bits compared     Mismatches   Result
=====================  ===========  ================  ===========  ========
top-scan-5 database    273          128,918           15,894       FAIL
rebuilt top            273          129,064           0            PASS
rebuilt, +skew=260     273          129,064           873          FAIL
=====================  ===========  ================  ===========  ========

Not run: the shift on the top's routed netlist, which does not exist yet, and capture. The shift takes 34 seconds.

3 Routed top
============

The same bench ran on the top's routed netlist (stage 11 of top-route-6, filler and tap cells taken out) with the
routed slice's netlist: 273 chains, 129,064 output bits compared, 0 mismatches, in 24 seconds. ``make top-scan-shift``
now takes the top's final database.
