r06: a bound on the clock tree's skew
=====================================

r05 missed the clock targets at SS by small margins (381.2 ps of insertion,
71.1 ps of skew). The tree builder had spent skew on data paths, since
nothing bounded it. r06 is r05's netlist and settings with the tree's skew
bounded at 35 ps. The builder reported 32.4 ps of skew in the tree and kept
22 ps back for routing::

  [WARNING CTS-0912] The tree of core_clk has a skew of 32.4 ps, and routing
  may add 22.0 ps. That passes -max_skew.

The project's clock check on the routed layout (arrivals midway between
early and late, SRAM pins left out):

==================  =======================  =======================
figure              r05                      r06
==================  =======================  =======================
core_clk, SS        381.2 ps max, 71.1 skew  370.4 ps max, 55.3 skew
core_clk, FF        262.0 ps max, 49.2 skew  256.7 ps max, 46.3 skew
fabric_clk, SS      77.7 ps max, 12.3 skew   77.5 ps max, 12.1 skew
final setup (flow)  +24.6 ps                 +13.1 ps
hold, slew, DRC     0                        0
==================  =======================  =======================

Both clocks now meet 380 ps and 60 ps at SS and FF. The bound cost 11 ps of
the flow's final setup slack.

.. image:: pictures/r06_final.png
