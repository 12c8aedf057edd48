.. ----------------------------------------------------------------------------
.. README.rst  Table of runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each row is one run that decided something, with its record beside this file. Timing is at SS with the 5% derates;
before the clock tree it uses ideal clocks. Overflow is the global router's, and the DRC count the router's own.
A dash means that the run did not reach that stage.

===================  =======  ==================  ========  ==========  =========  ==========  ======  ================
Run                  Commit   Stage reached       WNS ps    TNS ps      Hold ps    Overflow    DRC     Area um2
===================  =======  ==================  ========  ==========  =========  ==========  ======  ================
slice-place-1        5dd1929  detailed placement  +33.4     0           -9.2       \-          \-      15,245 + 5,706
slice-scan-1         0618bd9  detailed placement  +26.0     0           -8.0       \-          \-      \-
bench-1              5dd1929  RTL bench           \-        \-          \-         \-          \-      \-
bench-2              a879903  RTL bench           \-        \-          \-         \-          \-      \-
bench-3              1d2695c  RTL bench           \-        \-          \-         \-          \-      \-
bench-4              b8f3d42  RTL bench           \-        \-          \-         \-          \-      \-
coverage-1           dcf9bbc  RTL coverage        \-        \-          \-         \-          \-      \-
mutants-1            4492c55  unit mutants        \-        \-          \-         \-          \-      \-
bench-5              3eddd4a  RTL bench           \-        \-          \-         \-          \-      \-
top-route-1          83bb6e3  global route        -1,252    \-          \-         36,295      \-      \-
top-route-2          18ad97b  global route        -3,350.6  -9,128,768  -8.4       2,449       \-      5,837 + slices
top-place-3          899ae5a  global route        -249.1    -45,827     -22.6      225         \-      6,130 + slices
top-place-4          78b1103  global route        -11.6     -23         -22.5      76          \-      5,957 + slices
top-scan-5           1cc6710  global route        -11.6     -23         -22.5      63          \-      5,964 + slices
mutants-2            6a6b7b1  unit mutants        \-        \-          \-         \-          \-      \-
checks-1             f063812  flat, routed slice  -539.9    -1,067,276  -772.2     \-          \-      17,814 + 5,706
checks-2             15a309d  flat, routed slice  -689.8    -1,549,570  -681.1     \-          \-      18,094 + 5,706
checks-3             2f59f06  flat, routed slice  -842.0    -1,668,257  -975.4     \-          \-      18,094 + 5,706
checks-4             c85c761  flat, both routed   -800.6    -1,546,689  -931.3     \-          \-      18,094 + 5,706
bench-6              81b3eaa  RTL bench           \-        \-          \-         \-          \-      \-
slice-route-1        456c7a4  GDS and views       +18.9     0           +22.9      23          0       17,907 + 5,706
mutants-3            81cd43e  slice mutants       \-        \-          \-         \-          \-      \-
top-route-6          ba6ff6c  detailed route      -464.8    -13,541     -105.1     0           851     7,361 + slices
top-scan-shift-1     c3bd4f3  scan shift sim      \-        \-          \-         \-          \-      \-
slice-ir-1           d397b97  power and IR        +27.4     0           +25.3      24          0       \-
top-gatesim-1        82bec24  gate-level sim      \-        \-          \-         \-          \-      \-
slice-route-2        f337cb1  GDS and views       +24.8     0           +27.4      5           0       18,231 + 5,706
top-route-7          d233cde  GDS                 -87.3     -195        +13.4      0           626     6,865 + slices
top-route-8          95dd6eb  GDS                 -138.1    -326        +7.6       5           0       \-
top-fix-1            7e22777  detailed route      -351.8    -124,079    -156.9     2           324     \-
top-clock-2          9989002  GDS                 -71.8     -1,551      +7.2       4           0       \-
slice-route-3        2b61c36  GDS and views       +29.2     0           +25.6      11          0       18,545 + 5,706
top-route-9          0b27026  GDS, sign-off       -82.1     -596        +6.2       0           49      \-
top-route-10         cdb3636  GDS                 -264.1    -12,336     -120.7     3           1       \-
top-route-11         09cb068  GDS, sign-off part  -84.4     -505        +6.7       0           9       \-
top-grid-1           c7d1f57  GDS, power and IR   -305.1    -69,819     +0.9       0           5       \-
top-route-12         9ef2537  GDS, sign-off       -84.2     -1,827      +1.8       0           0       7,060 + slices
top-grid-3           4a5fc0a  GDS, power and IR   \-        \-          \-         0           142     \-
top-grid-4           1ee3330  GDS, power and IR   -77.9     -1,540      +4.0       0           0       \-
top-grid-5           df1e014  GDS, power and IR   -113.9    -3,118      +5.2       0           0       \-
top-clock-3          \-       final database      -75.8     -578        +7.8       23          3,159   \-
top-clock-4          \-       final database      -114.2    -3,188      -4.9       0           36      \-
top-clock-5          \-       final database      -155.9    -12,467     +0.8       0           63      \-
top-clock-6          87bc8ca  final, power, IR    -46.5     -455        -0.1       0           0       \-
top-clock-7          \-       final database      -77.2     -1,186      +4.9       0           0       \-
slice-route-4        28133c4  GDS, SIGNOFF PASS   +29.1     0           +9.5       0           0       18,525 + 5,706
top-time-1           9c368f1  sign-off part       -9.1      -16         +3.9       0           1       \-
top-time-2           c2c0ba0  sign-off part       -9.1      -16         +4.8       0           2       \-
bench-7              aa68e88  RTL bench           \-        \-          \-         \-          \-      \-
coverage-2           aa68e88  RTL coverage        \-        \-          \-         \-          \-      \-
mutants-4            aa68e88  sign-off mutants    \-        \-          \-         \-          \-      \-
mutants-5            19b00c5  sign-off mutants    \-        \-          \-         \-          \-      \-
gatesim-2            d74bd3d  gate-level sim      \-        \-          \-         \-          \-      \-
top-route-13         7ad9775  GDS, sign-off part  -2.5      -2.5        +5.1       0           0       \-
top-time-3           2e0f5b5  sign-off part       -40.5     -86.2       -12.1      4           0       \-
top-ir-1             e5f09c8  final, power, IR    -0.9      -0.9        -6.5       4           110     \-
top-ir-2             2ff2053  final database      -36.6     -43.0       -6.5       0           98      \-
top-ir-3             658130c  final, power, IR    -0.4      -0.4        +13.7      0           0       \-
slice-route-5        614ee26  GDS, SIGNOFF PASS   +31.2     0           +6.1       0           0       18,534 + 5,706
top-route-14         31d47fc  detailed route      +5.4      0           -16.9      0           338     \-
top-route-15         bda7743  GDS, sign-off       +1.3      0           -3.0       4           0       \-
fabric-order-1       d9c5693  RTL bench           \-        \-          \-         \-          \-      \-
top-clock-8          346513e  detailed route      +10.4     0           -58.1      0           0       \-
slice-route-6        346513e  GDS, SIGNOFF PASS   +26.1     0           +8.3       0           0       18,685 + 5,706
top-route-16         346513e  GDS, sign-off       +18.9     0           +1.5       4           0       \-
top-clock-9          4f0cf06  final database      -24.5     -69.0       -6.9       0           0       \-
top-route-17         95cb6fa  GDS, sign-off       +12.1     0           -1.1       4           0       \-
top-clock-10         5c24388  detailed route      \-        \-          \-         4           2       \-
top-route-18         dd5d48c  GDS, sign-off       -6.9      -17.6       -3.4       0           0       \-
===================  =======  ==================  ========  ==========  =========  ==========  ======  ================

Area is standard cells plus macros. The top's WNS of top-route-1 is the router's figure after repair, and that of
top-route-2 the flow's report on the route database (the router's own was -1,870.5 ps); both use the flow's
constraints with ``scan_en`` free. From top-place-3 on, the top's figures are the func mode read as sign-off reads it,
from ``make top-timing`` on the detailed placement. The areas of top-place-4 and top-scan-5 are counted from their
placed DEFs without tap cells. The rows of checks-1 to checks-4 are the flat timing of a routed slice under the top,
mode func at SS, with the top's wires estimated up to checks-3 and extracted in checks-4, and their area is the routed
slice's.

From top-route-6 on, the top's timing is read from the final extraction at SS, each corner in a session of its
own (``make top-final-report``), with propagated clocks, and the hold figure is the worse of SS and FF where the row
names no corner (top-route-6: -105.1 ps at SS, -76.9 ps at FF; its WNS is that of the core reset's synchronizer in
the APB clock domain, and the worst path between core clock registers misses by 86.0 ps). The hold of top-route-7 to
top-grid-5 is at SS; their FF hold is -7.2, -5.2, -17.2 (top-clock-2), -3.9, -67.3, -1.0, -26.7, -20.0, not read,
-13.7 and -10.1 ps, and their TNS is in ps. The rows top-clock-3 to top-clock-7 are read the same way, with FF hold
of -28.1, -8.7, -18.3, -18.6 and -10.0 ps. Top-clock-3 to top-clock-5 and top-clock-7 were built on working states
of the clock and grid scripts that no commit holds, each described in its record. The rows top-time-1 and top-time-2 are the flow's final reports in the
same way (FF hold -16.6 and -6.2 ps), followed by ``signoff run --only slack,electrical``; their DRC count is the
router's markers after the routed hold stage. The top-grid rows are trials of the power grid, taken back after their
power and IR runs (``runs/top-route-12.rst``); the flow's timing of top-grid-3 was not read. The overflow is
that of the global route (stage 9) and the DRC count the router's markers after its clean-up. The figures of the
slice rows are the flow's, on the final extraction with propagated clocks; the FF hold of slice-route-1, -2 and -3
is +9.0, +9.9 and +9.8 ps.

The row top-time-3 is its pass 1, read as top-route-13 is (FF hold -12.0 ps), followed by ``signoff run --only
lock,design,parasitics,slack,electrical``. Its overflow is four gcell edges at slice 4's west edge that the router's
table counts and the channel report leaves to the detailed router.

The top-ir rows are trials of the top's M7 straps, taken back after their runs (``runs/top-ir-1.rst``). Their hold is
at SS (FF: -22.2, -20.3 and -11.6 ps), and their DRC count is the router's markers after the routed hold stage.

The row top-route-14 is its trial past the flow's channel check, with the final's setup at SS and hold at FF (-21.6 ps
at SS); both builds of the flow itself stopped at that check (``runs/top-route-14.rst``).

The row top-route-15 is the final of bda7743 from ``make top-final-report`` (hold at FF; -2.5 ps at SS), followed by
the top's whole sign-off run. Its overflow is four gcell edges over slice 4's west edge that the router's table
counts and the channel report leaves to the detailed router.

The rows bench-7, coverage-2, mutants-4 and gatesim-2 are sign-off runs of the bench alone, at both levels, and share
the record ``bench-7.rst``.
The row mutants-5 is the sign-off command's bench and mutant checks at both levels on the new edge and fabric
lines, with the record ``mutants-5.rst``.
The row fabric-order-1 is test=workload under each serving order and first-beat edge of the bench's memory fabric,
with the record ``fabric-order-1.rst``.
The row top-clock-8 is its kept variant (A) at the detailed route of a trial build, read with the flow's extraction
(hold at FF, before the routed hold stage), with the record ``top-clock-8.rst``.
The row top-route-16 is the final of 346513e from ``make top-final-report`` (hold at FF; +21.4 ps at SS), followed by
the top's whole sign-off run; its overflow is read as that of top-route-15.

The row top-clock-9 is its lead 20 trial taken through the levelling and routed hold stages in a trial build, read
as top-route-16 is (hold at FF; -4.0 ps at SS), with the record ``top-clock-9.rst``; it was not signed off.
The row top-route-17 is the final of the files of 95cb6fa from ``make top-final-report`` (hold at FF; +22.1 ps at SS),
built in a folder of its own and copied into the build folder, followed by the top's whole sign-off run; its overflow
is read as that of top-route-15.
The row top-clock-10 is its trial with every bin cut at 60 um, whose detailed route left 2 markers, with the record
``top-clock-10.rst``; the kept variant (30 um in the west channel) went on as top-route-18.
The row top-route-18 is the final from ``make top-final-report`` (hold at FF; +12.1 ps at SS), built in a folder of
its own from top-route-17's placement and copied into the build folder, followed by the top's whole sign-off run.

The pictures are the flow's picture step reduced with ImageMagick's ``convert -resize``:
``pictures/kvp_slice_placed.png`` is the slice of slice-place-1 (``make slice-report``, 400 pixels wide),
``pictures/kvp_slice_routed.png`` the routed slice of slice-route-2 (``make slice-final``, 400 pixels),
``pictures/ballast_kvp_route.png`` the top of top-route-2 and ``pictures/ballast_kvp_final.png`` the routed top of
top-route-18 (``make top-picture``, 600 pixels).
