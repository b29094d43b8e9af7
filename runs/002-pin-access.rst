Detailed routing without access to the bank pins
================================================

The first detailed route stopped at once. Not one of the 1,556 signal pins
of the 16 banks and the two tables had an access point, so the router gave up before its first pass.

Diagnosis
---------

Each pin of the two RAM macros is a short M4 stub on the macro's edge, centred 0.012 um (modulo the 0.048 um M4
pitch) above the macro's own origin, and a horizontal M4 stub can only be reached along its own track. The M4
tracks lie at 0.012 + 0.048 k um. The floorplan put the upper bank row at y = 217.35 um and the lower one at
10.26 um, both on the 0.27 um row grid, and the tables at 417.15 um. That left every pin 4 to 18 nm off its track.
Rows and M4 tracks coincide only every 2.16 um, and a mirrored row (MX and R180) can never be on both, so the
macros cannot stay on the row grid.

With the pins on track, a second route left six markers that no router can mend. They were M4 spacing between the
backs of the bank pairs. Each bank carries an obstruction over M1 to M4 that counts as wide metal, and the
technology asks 0.072 um between wide metal and any other shape on M4 and M5, while the columns left 0.028 um.

Fix
---

The floorplan now lifts each bank and table by the least amount (under 0.048 um) that puts its M4 pins on the
tracks, and keeps the backs of a pair at least 0.072 um apart, which moves the inner columns by one site. The
floorplan check fails on a macro with a pin off its track or nearer another macro than that spacing. It failed on
the earlier placement (1,556 pins off track, six bank pairs too near) and passes on the new one.

==================================  ============  ===========
Figure                              Before        After
==================================  ============  ===========
Bank and table pins off track       1,556         0
Router markers at the end           stopped       0
Placed setup WNS, ideal clocks      +35.0 ps      +34.2 ps
Utilization                         52.9%         52.9%
==================================  ============  ===========
