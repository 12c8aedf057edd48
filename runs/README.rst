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
bench-1              5dd1929  RTL bench           \-        \-          \-         \-          \-      \-
===================  =======  ==================  ========  ==========  =========  ==========  ======  ================

Area is standard cells plus macros. The picture ``pictures/kvp_slice_placed.png`` is the slice of slice-place-1,
written by the flow's picture step (``make slice-report``) and reduced to 400 pixels wide with ImageMagick's
``convert -resize 400x``.
