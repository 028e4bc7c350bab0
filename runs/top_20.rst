top_20: a lane shaped so that the die's width and height bind together (outline attempt 2)
==========================================================================================

Run: ``make top-route BUILD=build/exp/t2`` with ``flow/txrs_lane/size.py`` choosing, among the widths on the
lane's 0.432 um grid, the one whose top die is smallest (lane_11: 76.896 x 193.860 um, 68.02% placed), 8 threads.
It stopped in global routing.

Aim: the lane of lane_10 is 2.7 um taller than a width-bound top gives it, so the top's height binds and the
3:2 ratio leaves a placeable column of 10.2 um west of the lanes. A wider, shorter lane at the same 68%
balances the two: die 366.984 x 244.890 um (89,871 um2 against 92,265), west column 0.648 um, and the placeable
area drops from 18,940 to 17,629 um2.

.. code-block:: text

   txrs floorplan: die 366.984 x 244.890 um, keep-out 45.900 x 81.810 um
   txrs floorplan: lane 76.896 x 193.860 um, gap 2.160, clock channel 5.292, strip 1.890, route channel 5.940
   FAIL utilization: 27.8% of the placeable area (4908.37 of 17628.71 um2; target 62%, accepted 52 to 65%)

Global routing ended with 2,850 tracks of overflow on 2,056 gcell edges and no progress over the last
iterations (1,513 to 1,527 tracks). The overflow is horizontal, at bank 2 and the routing channel below it
(x 200 to 240 um, y 180 to 240 um: 1,149 tracks in the 20 um square at (200, 200)). The lane itself left
5 tracks (lane_11), since its padding had been judged on the taller shape.

Diagnosis: the 5 um narrower die takes the same east-west traffic between the middle gap and lanes 2 and 3
through a band 5 um shorter, with bank 2 in the way. The attempt is dropped; the lane keeps the shape of lane_10.
