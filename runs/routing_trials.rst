Routing trials
==============

route_nb8: eight-bank trial database
------------------------------------

The routing stage was first run on a trial clock-tree database of the
eight-bank netlist (commit 568309f's scripts, 4 threads): spare clusters,
global route with antenna repair, decap, and detailed route on Metal2 to
Metal5. Spares came to 550 cells in 50 clusters, 2.03% of the 27,129 logic
instances. Decap filled 352,723 cells. Global route's antenna repair left no
violation. Detailed routing converged::

  [INFO DRT-0199]   Number of violations = 6370.     (iteration 0, 58 min)
  [INFO DRT-0199]   Number of violations = 4.        (iteration 3)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:21:04, elapsed time = 02:10:53

The routed wire length was 2.13 m. The stage's timing after routing, without
extracted parasitics, read -0.126 ns of setup and +0.192 ns of hold, so the
routed database needs setup repair before sign-off. The 2 h 11 min of detailed
routing at 4 threads set the thread count for the ten-bank run.

route_nb10: ten-bank design, not finished
-----------------------------------------

The routing stage was started on the ten-bank clock-tree database of run
``nb10_cts`` at 8 threads. Spares came to 658 cells in 47 clusters, 2.06% of
31,994 logic instances. Global route ended with no overflow, 3.45 m of wire,
and usage of 12.0% on Metal2, 11.6% on Metal3, 2.8% on Metal4 and 4.9% on
Metal5. Timing after global route read +0.481 ns of setup and +0.277 ns of
hold. Antenna repair after global route left no violation (13 jumpers and 2
diodes over three rounds). Detailed routing's first iteration ended with
8,872 violations after 43 minutes, against 6,370 on the eight-bank trial. The
run did not finish, so fill, the GDS and sign-off are still to come.
