.. ----------------------------------------------------------------------------
.. top-clock-7.rst  Taps beside the clock corridor, taken back
.. ----------------------------------------------------------------------------

==========================================================
top-clock-7: taps beside the clock corridor, taken back
==========================================================

Built from the clock stage of top-clock-6 in a copy of its build folder (``TOP_BUILD=build/ballast_kvp_7`` and
``CHECK_BUILD=build/checks7`` on the make command line), with the taps 1 um off the middle channel's centre line in
place of 3 um, so that the legs' global routes would fall in the corridor's band. No commit holds this state.

The legs still ran beside the corridor: the east leg holds 61 V6 cuts (74 in top-clock-6) and 23.9 um of its M6 at
the default width, and the west leg 49 (40). The slice pins were reached at up to 296.8 ps (298.0 ps), and the top's
groups were levelled a little later, so the flat figures did not improve.

=============================  ==============  ==============
Figure (flat check)            top-clock-6     top-clock-7
=============================  ==============  ==============
insertion delay, SS / FF       579.1 / 412.7   582.4 / 410.7
skew, SS / FF                  86.3 / 77.3     89.0 / 77.0
setup WNS, SS                  -46.5           -77.2
hold WNS, FF                   -18.6 (64)      -10.0 (17)
router markers                 0               0
=============================  ==============  ==============

The change was taken back. Why the router keeps the legs out of the corridor was not traced; its guides were not
read. No sign-off check ran on this layout.
