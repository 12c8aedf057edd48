.. ----------------------------------------------------------------------------
.. top-route-14.rst  Top over the repaired RTL, stopped at the channel check
.. ----------------------------------------------------------------------------

=====================================================================
top-route-14: the repaired RTL, stopped in the northwest corner
=====================================================================

The top was built twice with ``make top-final top-report`` at 4 threads over the slice of slice-route-5, with the RTL
that mends the leading separators, the fence clear at a core reset and against a punt decision, and the acknowledge
crossing. Both builds stopped at the flow's channel check after global routing. A third build continued past that
check in a trial folder, to see whether the detailed router agrees with it. No build of this run has reached the
sign-off command, so the top's sign-off figures in the README remain those of top-route-13, which has the RTL from
before these repairs.

1 Results
=========

The table gives the west channel's worst cut of row 1 in the channel report and the router's markers, for the flows
of two commits.

======================================  =================  ========================  ============================
Figure                                  top-route-13       flow of 614ee26           flow of 31d47fc
======================================  =================  ========================  ============================
west channel, row 1, worst cut          93.9%              105.1% at y = 626.8 um    100.5% at y = 626.8 um
M3 / M5 / M7 tracks used at that cut    336 / 232 / 153    373 / 260 / 174           361 / 246 / 165
global route overflow, final table      0                  0                         0
channel check                           passes             FAIL                      FAIL
router markers after detailed route     0                  \-                        338 (trial past the check)
======================================  =================  ========================  ============================

The flow of 31d47fc adds the lookup ready wire's driver and repeaters (top-time-3). In the trial, the detailed router
stopped after 24 rounds at 395 violations ("the count no longer falls") and its cleanup left 338 markers. Of the
markers' corners, 556 of 595 lie within x < 25 um and y > 600 um, the corner that the channel check names; the rest
are in the middle channel at y of about 300 um. The trial's routed hold stage, run with a change that removes the port regions before the repair (not
committed, since the trial could not judge it), had every round undone for the markers it met (RCX-0912), so its final has the same cells as its route.

2 Diagnosis
===========

The corner holds the west end of value channel 1's region. Counting the delay cells by the register that each chain
ends at, the repaired RTL's build carries 2,362 delay cells ahead of value channel 0's registers, 1,719 ahead of value
channel 1's and 2,009 ahead of other ends, against 1,375, 1,339 and 1,313 in a build of top-route-13's sources. Within
x < 12 um and y > 590 um the HB3 and HB4 delay cells rose from 570 to 803. The new slice's tree reaches its earliest
register 11.6 ps later (204.7 against 193.1 ps at SS, slice-route-5 against slice-route-4), while its latest register
is unchanged at 279.4 ps; which of the changes raised the hold repair at the value ports was not isolated. The corner
had 6% of margin in top-route-13, and the channel check was right to stop both builds.

3 Not checked
=============

No sign-off check beyond crossings was run on either build. The crossings check was run on the trial's final
(``signoff run signoff/ballast_kvp.toml --only lock,design,crossings``), to judge the acknowledge's new constraint on a
layout; its result is in the README.
