Top level: sizing of the clock trunk
====================================

The trunk of the trunk plan was sized on a placed skeleton of the top (the
lanes, SRAMs, lane gates and 330 registers) and the chosen cells were then
timed on the placed top, with the same result. Timing is at the slow corner
with ``flow/top/trunk_estimate.tcl``, which prices the nets between trunk
repeaters at the 0.160 um rule's resistance and 0.22 fF/um and every other
net by the placement estimate. The registers hang on their columns' chains,
as after placement.

The first trunk used RVT cells with BUFx24 at the port, trunk and split.
It reached the lane gates at 271 to 289 ps, over the 260 ps budget, and the
west quarter point, which then also fed the west end, was 18 ps behind the
east one. Three changes followed: the west end's tap moved to the trunk
repeater before the split, so both quarter points drive equal loads; BUFx24,
which took 60 to 75 ps at 40 to 50 fF, gave way to BUFx16f; and the trunk
cells became LVT.

================================ ============ ============ ============
trunk cells                      port to      lane gates   spread
                                 split out    ps           ps
================================ ============ ============ ============
RVT, BUFx24, west end on quarter 185.3        270.7-288.7  18.0
RVT, BUFx16f and BUFx12f         191.2        279.8        0.0
LVT, BUFx16f and BUFx12f         149.3        214.5        0.0
SLVT, BUFx16f and BUFx12f        125.5        178.3        0.0
================================ ============ ============ ============

LVT was kept: it leaves 45 ps of the budget for routing and the taps' local
wires, and the SLVT cells' gain is not needed. The RVT chains at the taps
take 135 ps to their leaf roots (349 ps), and the west chain, which starts
two stages earlier, 236 ps (354.5 ps).

In the first runs the placement estimate priced the trunk at the minimum
width, 11.9 ohm/um, which gives about 33 ps of wire for each 163 um section
against 9 ps at the rule's width. The script writes the trunk's own
parasitics instead, in ``build/top/trunk_estimate.spef``.

Not checked: the trunk's routed length and its extracted delay, the lane
gate's delay into the lane's real clock load, and the leaf trees.
