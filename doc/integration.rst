Integration notes
=================

Clocks
------

``axi_clk`` must be ``clk`` divided by two by the chip's clock controller, with
its rising edges aligned to every second rising edge of ``clk``. The skew
between the ``clk`` and ``axi_clk`` ports, at every corner, must be at most
25 ps. The block's constraints add these 25 ps to the uncertainty of every
path between the two clocks. A larger skew needs a new timing run with the
larger figure.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time and
independently. Each is synchronized inside the block. A reset must be held
for at least two cycles of its clock.

Ports
-----

The fill, point and result ports are on the south edge, in the pin order of
:doc:`floorplan`, so that the vision front end abuts them. The register,
clock, reset and scan pins are on the west edge. Every output is driven from
a register. The external delays assumed for each port are in :doc:`budgets`.

Test
----

In functional mode ``scan_en`` and ``test_mode`` must be 0. The scan outputs
then show the last flop of each chain and have no function, so they must
not be used. The functional constraints give the scan ports the four-cycle
timing of the shift mode. In shift mode both
are 1 and both clock ports are driven at 250 MHz or slower. The scan chains
are listed in the hand-off with their lengths.
