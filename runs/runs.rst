Stoat-IMG runs
==============

Each row is one run of the flow that decided something. Slack is setup at the
slow corner (1.08 V, 125 C) with 0.25 ns uncertainty on clk_core and 5% OCV
derates, from parasitics estimated at placement unless the stage says
otherwise. From run signoff-01 on, the wires are extracted, and hold is the
worst over the three corners. Area is standard-cell area in um2, without the 801,698 um2 of the
ten SRAMs. A dash means the figure does not exist at that stage, or, in the commit
column, that the run used a flow from before its first commit (its record
says how it differs).

==========  =======  ============  ========  ========  =========  ========  =====  =========  ====================================
Run         Commit   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area       Record
==========  =======  ============  ========  ========  =========  ========  =====  =========  ====================================
synth-01    e33b7a9  synthesis     --        --        --         --        --     615,738    :doc:`synth-01`
place-01    --       placement     --        --        --         265       --     --         :doc:`place-01`
place-02    --       placement     -3.724    -104.494  --         0         --     --         :doc:`place-01`
place-03    --       placement     -0.579    -5.640    --         0         --     777,000    :doc:`place-03`
place-04    fcdf411  placement     -0.045    -0.136    --         0         --     777,490    :doc:`place-03`
cts-01      8f28404  clock tree    -0.059    -0.202    0.021      --        --     836,945    :doc:`cts-01`
groute-01   8f28404  global route  -0.617    -20.829   0.050      0         --     --         :doc:`cts-01`
route-01    8f28404  detail route  --        --        --         0         0      877,132    :doc:`route-01`
signoff-01  8f28404  sign-off      -0.595    -7.809    -0.077     --        0      --         :doc:`signoff-01`
eco-01      6e7d3ea  ECO round 1   -0.137    -0.182    -0.070     --        0      879,772    :doc:`eco-01`
eco-02      a87a6da  ECO round 2   -0.037    -0.053    0.076      --        0      889,609    :doc:`eco-02`
eco-03      --       repeaters     --        --        --         --        --     --         :doc:`eco-03` (open nets, no figure)
rebuild-01  7075f31  rebuild       -0.064    -0.191    -0.005     0         0      892,336    :doc:`rebuild-01`
signoff-02  908c39f  sign-off      -0.064    -0.191    0.020      --        0      892,336    :doc:`signoff-02`
place-05    969d008  placement     -0.072    -0.396    --         0         --     780,745    :doc:`place-05`
cts-02      b49ccfc  clock tree    -0.852    -35.278   0.031      --        --     877,137    :doc:`cts-02`
groute-02   b49ccfc  global route  -0.801    -30.083   0.040      0         --     885,776    :doc:`cts-02`
route-02    b49ccfc  detail route  -0.648    -11.879   -0.042     0         0      885,863    :doc:`rebuild-02`
eco-04      d649dda  ECO round 1   -0.049    -0.088    0.024      --        0      897,085    :doc:`rebuild-02`
eco-05      d649dda  ECO round 2   -0.063    -0.170    0.079      --        0      897,983    :doc:`rebuild-02`
rebuild-02  f06b2e7  rebuild       -0.143    -0.341    0.078      0         0      899,162    :doc:`rebuild-02`
signoff-03  f06b2e7  sign-off      -0.143    -0.341    0.062      --        0      899,162    :doc:`signoff-03`
eco-06      0d09354  repeaters     -0.096    -0.437    0.005      --        0      --         :doc:`rebuild-03`
close-01    0d09354  closing       0.044     0.000     0.051      --        0      --         :doc:`rebuild-03`
rebuild-03  0d09354  rebuild       0.044     0.000     0.051      0         0      902,296    :doc:`rebuild-03`
signoff-04  0d09354  sign-off      0.044     0.000     0.041      --        0      902,296    :doc:`signoff-04`
late-02     0d09354  ECO 1         0.045     0.000     0.040      --        0      902,850    :doc:`late-02`
trunk-01    2ddcb0f  clock trunk   0.044     0.000     0.068      --        0      902,341    :doc:`trunk-01`
release-01  f5b094c  base          0.044     0.000     0.060      0         0      902,341    :doc:`release-01`
release-01  f5b094c  ECO 1         0.045     0.000     0.059      --        0      902,898    :doc:`release-01`
release-01  f5b094c  ECO 2         0.045     0.000     0.059      --        0      903,134    :doc:`release-01`
release-02  b6e8fc2  views, base   0.044     0.000     0.060      --        0      902,341    :doc:`release-02`
release-02  b6e8fc2  views, ECO 1  0.045     0.000     0.059      --        0      902,898    :doc:`release-02`
release-02  b6e8fc2  views, ECO 2  0.045     0.000     0.059      --        0      903,134    :doc:`release-02`
power-01    4e6ab76  sign-off      0.044     0.000     0.060      --        0      902,341    :doc:`power-01`
cts-03      996e62a  clock tree    -0.624    -14.025   0.007      --        --     --         :doc:`rebuild-04`
groute-03   996e62a  global route  -0.629    -11.185   0.050      0         --     --         :doc:`rebuild-04`
close-02    996e62a  closing       0.082     0.000     0.077      --        0      --         :doc:`rebuild-04`
rebuild-04  996e62a  rebuild       0.082     0.000     0.077      0         0      --         :doc:`rebuild-04`
release-03  8ac6a53  base          0.082     0.000     0.076      0         0      845,070    :doc:`release-03`
release-03  8ac6a53  ECO 1         0.082     0.000     0.075      --        0      845,630    :doc:`release-03`
release-03  8ac6a53  ECO 2         0.082     0.000     0.076      --        0      845,860    :doc:`release-03`
trace-01    903d10d  RTL trace     --        --        --         --        --     --         :doc:`trace-01`
==========  =======  ============  ========  ========  =========  ========  =====  =========  ====================================
