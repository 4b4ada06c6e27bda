eco-03: repeaters along detoured routes, first form
===================================================

A first form of the repeater stage ran on the result of run eco-02. It took
every net with more than 300 um of wire and a single load that missed its
slew limit, or that an SRAM output drove, and put a sg13g2_buf_4 half way
along the routed path from driver to load (30 um from the pin for an SRAM
output). The path is found on the route itself, so a net that runs round an
SRAM row gets its repeater in the spine or the corridor, where the route
goes. The form differs from the one committed later (commit 7a5b981) in the
choice of nets only, and no commit holds it.

.. code-block:: text

   5_4_eco: detailed route after the repeaters
   repeaters 654
   nets touched 1379
   router violations 0
   antenna violations 0

   6_final: worst slack and total negative slack at every corner
   corner   setup_ns  setup_tns    hold_ns   hold_tns
   slow       -0.024     -0.054      0.170      0.000
   typ         2.337      0.000      0.120      0.000
   fast        2.728      0.000      0.074      0.000

Sign-off's electrical and slack checks (``--only
structure,slack,electrical,clocks``) on this layout:

==========================================  ==================  ==================
Item                                        eco-02              eco-03
==========================================  ==================  ==================
slew over 1.0 ns, slow corner               237 pins, 1.732 ns  67 pins, 1.664 ns
capacitance over limit, slow corner         15 pins, 109.1 fF   none
SRAM input slew over 0.476 ns, typical      27 pins, 0.696 ns   none
setup, slow corner                          -0.037 ns           -0.024 ns
==========================================  ==================  ==================

These figures are not valid. The stage inserted its repeaters before it
started the incremental global route, so the new nets got no route guide,
and the detailed router left 255 of them without wires while it reported no
violation. An unrouted net has no parasitics, so its load was timed from its
pins alone. The sign-off run above did not include the parasitics check,
which would have shown the open nets. The same fault was found again in the
first rebuild of the committed stage (100 nets without wires, sign-off's
parasitics check failing on them), and the stage now starts the incremental
route before its first change and stops on any signal net without wires.

What the run did show: of the 654 repeaters, 542 went on SRAM outputs, and
most of those had the load within a few tens of microns of the pin along the
route, where a repeater gains nothing. The committed form therefore takes
each far load of a net with several loads as well, and leaves any load
closer than 250 um along the route alone. The setup misses are capture paths
of the multiplier's scaled register, whose launch side has over 2 ns to
spare, so the stage first delays the leaves whose flops capture failing
paths.
