top_18: the band trimmed to the macro height (outline attempt 1)
=================================================================

Run: ``make top-route BUILD=build/exp/t1 TXRS_BAND_MARGIN=0`` on the lane of lane_10 (75.600 x 197.100 um) and
the RTL of this session with the glitch-free mux in an intermediate form, which does not bear on routing, 8 threads. It stopped in global routing.

Aim: raise the top's utilization, 26.3% of the placeable area at placement in top_16 (4,974 of 18,940 um2),
by taking out the 7 um of rows below the macros (the specification, section Floorplan, gives the derivation).
The band is then the macro height rounded to rows, 33.75 um, and the die shrinks with it to
361.260 x 240.840 um, which also removes the west column that the taller lane had opened. The pin channels
stay 8.64 um wide: each bank's read side (137 um2 synthesized) and its share of the host ingress register
(94 um2), with half as much again for repair, fill two channels of 33.75 um to 51% at 0.70 density.

Figures at placement, from the layout check:

.. code-block:: text

   txrs floorplan: die 361.260 x 240.840 um, keep-out 45.252 x 80.460 um
   txrs floorplan: band 33.750 um, pin channel 8.640, west column 1.080, placeable 13392 um2
   FAIL utilization: 36.2% of the placeable area (5059.32 of 13976.19 um2; target 62%, accepted 52 to 65%)

Global routing did not converge: 45,357 tracks of overflow on 30,850 gcell edges after 30 extra iterations
(GRT-0116), 322% of the detailed router's capacity in the tightest area at (271.3, 184.7) um. Nearly all of it
is horizontal, over and beside banks 1 to 3 (x 180 to 300 um, y 200 to 240 um), on M2, M4 and M6:

.. code-block:: text

   M2  537796  128124  23.82%   8 /  0 / 13066
   M4  699403  175068  25.03%   5 /  0 / 10682
   M6 1161865  240098  20.66%   4 /  0 / 16238

Diagnosis: the rows below the macros carried the east-west traffic of the band. Over the macros only M6 runs
horizontally, and the phase bus from the NCO in the middle gap to the outer lanes, the carry copies and the
bank controls cross the banks there. Without those rows that traffic has the 5.94 um routing channel and M6
alone. The attempt is dropped; the band keeps its 7 um of rows.
