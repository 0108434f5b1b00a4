====
Runs
====

Each row is a run that reached the stage named, on the commit given, at the
slow corner in mode func for setup and the fast corner for hold. Figures
from the flow's own reports are marked "flow", those of the sign-off command
"sign-off". The records beside this file give the reports and the decisions.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01a
     - tile
     - 8ad7f1e
     - placement
     - -0.72
     - not kept
     - not repaired
     - not run
     - not run
     - 208,000
     - 01
   * - 01c
     - tile
     - 8ad7f1e
     - placement
     - +0.669
     - 0
     - +0.057
     - not run
     - not run
     - 233,063
     - 01
   * - 02
     - tile
     - c911d0b
     - placement
     - +0.72
     - 0
     - not repaired
     - not run
     - not run
     - 224,185
     - 02
   * - 03a
     - top
     - 2231a84
     - global route trial
     - not timed
     - not timed
     - not timed
     - 15,379
     - not run
     - not kept
     - 03
   * - 03c
     - top
     - 2231a84
     - placement
     - +0.018
     - 0
     - -0.49 (before the tree)
     - 95
     - not run
     - 2,637,191 with macros
     - 03
   * - 04
     - both
     - 8ad7f1e, 2231a84
     - placement with clones
     - +0.663, +0.012
     - 0, 0
     - +0.054, -0.210
     - not run
     - not run
     - 233,510, 2,578,245
     - 04
   * - 05
     - tile
     - d26b1c7
     - sign-off
     - +0.745 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - 246,738
     - 05
   * - 06
     - top
     - 25f8f13
     - clock tree, global route
     - +0.018 after the tree
     - 0
     - +0.030 after the tree
     - 0
     - not run
     - 2,627,468 with macros
     - 06
   * - 06b
     - top
     - 25f8f13
     - detailed route (trial)
     - -2.787 (flow, extracted)
     - -127.6
     - -0.176
     - 0
     - 0 router violations
     - 2,646,619 with macros
     - 06
   * - 07a
     - top
     - 31da4c1
     - detailed route
     - -1.24 (flow, extracted, before repair)
     - not kept
     - not kept
     - 0
     - 0 router violations
     - not kept
     - 07
   * - 07b
     - top
     - 0e0d7f4
     - sign-off
     - -0.441 (sign-off)
     - -0.885
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 2,713,033 with macros
     - 07
   * - 07c
     - top
     - 91eae2a
     - sign-off
     - -0.687 (sign-off)
     - -15.99
     - -0.052 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 2,715,621 with macros
     - 07
   * - 08
     - top
     - 36adc19
     - detailed route
     - +0.082 (flow, global route); -1.291 (flow, extracted)
     - not kept
     - -0.044 (flow, global route)
     - 0
     - 0 (router)
     - not kept
     - 08
   * - 09
     - top
     - f2b3087
     - sign-off
     - +0.226 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 2,705,102 with macros (flow); 580,405 own cells (sign-off)
     - 08
   * - 10
     - both
     - bc695d9
     - sign-off, from a clean checkout
     - +0.226 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (sign-off drc)
     - as run 09, byte for byte
     - 08
   * - 11
     - top
     - 81e7d99
     - sign-off
     - +0.184 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 2,695,517 with macros (flow, route stage); 570,950 own cells (sign-off)
     - 11
   * - 12
     - both
     - 81e7d99
     - sign-off, from a clean checkout
     - +0.184 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off drc)
     - as run 11, byte for byte
     - 11
   * - 13
     - both
     - d18aef5 to 0fc18d1
     - sign-off of the development build (top before the ECO trim); top of 0fc18d1 to its final stage
     - +0.295 (sign-off); +0.109 (flow, 0fc18d1)
     - 0
     - +0.045 (sign-off); +0.017 (flow, 0fc18d1)
     - 0
     - 0 (sign-off drc)
     - 424,727 own cells (sign-off); 425,656 (0fc18d1)
     - 14
   * - 14
     - both
     - 8e35bb5
     - tile signed off; top stopped at the route stage's setup floor
     - tile +1.330 (sign-off); top -0.685 at global route (flow)
     - 0
     - tile +0.051 (sign-off)
     - 0
     - tile 0 (sign-off drc)
     - tile 228,881 (sign-off)
     - 14
   * - 15
     - top
     - a2b6e72
     - sign-off of the top rebuilt from run 14's power grid; the release build of a2b6e72 stopped by hand
     - +0.037 (sign-off); -0.110 (flow)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 428,409 own cells (sign-off)
     - 15
   * - 16
     - both
     - eb3c3ea
     - sign-off, from a clean checkout; flat timing and the slow model checks failed
     - tile +1.330, top +0.122 (sign-off); flat -0.024
     - 0
     - tile +0.051, top +0.038 (sign-off); flat +0.028
     - 0
     - 0 (sign-off drc)
     - tile 228,881, top 428,113 own cells (sign-off)
     - 15
   * - 16b
     - top
     - 1489a8f
     - run 16's routed top through the new ECO and final stages; sign-off slack, electrical and clocks, flat timing
     - +0.210 (sign-off); flat +0.062
     - 0
     - +0.038 (sign-off); flat +0.022
     - not run
     - not run
     - not taken
     - 15
   * - 17
     - both
     - cad9d26
     - sign-off, from a clean checkout; every own check passed (release 1.2)
     - tile +1.330, top +0.210 (sign-off); flat +0.062
     - 0
     - tile +0.051, top +0.038 (sign-off); flat +0.022
     - 0
     - 0 (sign-off drc)
     - tile 228,881, top 427,442 own cells (sign-off)
     - 16
   * - 17b
     - top
     - 1f8cdde with the change of 29ea205
     - run 17's top from its clock tree database to GDS with the fix of record 17, not signed off
     - -0.084 (flow, extracted, after the ECO)
     - -0.08 (flow)
     - +0.028 (flow)
     - 0
     - 0 router violations
     - 2,551,767 with macros (flow, route stage)
     - 17
   * - 18a
     - tile
     - d85a84a
     - GDS with the spare stage (21 groups); sign-off run with ``--only`` on 17 checks, all passed
     - +1.219 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 236,282 (sign-off)
     - 18
   * - 18b
     - top
     - d85a84a
     - GDS with the spare stage (49 groups), on 18a's tile and release 1.2's tile views; sign-off placement, routing and power only
     - +0.334 (flow, extracted, after the ECO)
     - 0 (flow)
     - +0.020 (flow)
     - 0
     - not run
     - 436,563 own cells (sign-off)
     - 18
   * - 18
     - both
     - 1351a21
     - sign-off, from a clean checkout (release 1.3): SIGNOFF PASS at both levels; flat timing failed on the spares' open outputs (passes with 446b607) and the top's spare spacing missed
     - tile +1.219, top +0.267 (sign-off); flat +0.186
     - 0
     - tile +0.031, top +0.048 (sign-off); flat +0.032
     - 0
     - 0 (sign-off drc)
     - tile 236,282, top 435,369 own cells (sign-off)
     - 18
   * - 19
     - both
     - 63836d2
     - sign-off, from a clean checkout (release 1.3.1): SIGNOFF PASS at both levels and every own check
     - tile +1.276, top +0.234 (sign-off); flat +0.116
     - 0
     - tile +0.042, top +0.040 (sign-off); flat +0.014
     - 0
     - 0 (sign-off drc)
     - tile 235,395, top 434,509 own cells (sign-off)
     - 19
