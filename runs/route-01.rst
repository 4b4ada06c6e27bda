route-01: first detailed route
==============================

The stage scripts of commit 8f28404 took the clock tree database through
global routing, setup repair and antenna repair, and then through the first
detailed route of the full design on 8 threads. The clock tree stage of this
run gave a slow-corner clk_core insertion delay of 3.388 ns and skew of
0.403 ns. After global-route repair the slow-corner setup slack read
-0.796 ns (TNS -29.318 ns) from global-route wires, with hold at +0.024 ns at
the fast corner.

The router converged in four passes, in about 25 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13879.
   [INFO DRT-0199]   Number of violations = 1938.
   [INFO DRT-0199]   Number of violations = 1542.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3930427 um.
   Total number of vias = 361843.

The antenna check after that route found 12 violations, and the stage started
its repair round with a second detailed route. That round, the finishing
stage, the GDS and the sign-off run had not finished when this record was
written, so no extracted timing, DRC deck, LVS or IR-drop figure exists yet
for this layout.
