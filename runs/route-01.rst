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

The antenna check after that route found 12 violations. One repair round
with a second detailed route cleared them:

.. code-block:: text

   5_route: detailed route
   router violations 0
   antenna violations 0
   standard cells       49112      877131.8 um2
   buffers and delay    10716
   utilization                         51.5 %

The finishing stage wrote the final database, DEF and netlist at the end of
the session. The GDS, extracted timing, the DRC deck, LVS, IR drop and the
sign-off run had not run when this record was written.
