route-3 and route-4: keep-outs between the RAMs
================================================

route-2 still had two-pin nets with detours over 0.5 mm on both sides, and its congestion hot spots sat in the 60 um
gap between the H5 columns. The placer fills that gap with cells, and on the H3 side it puts some cells in the 40 um
gap between the two pairs, from where they reach the channels only round the RAMs' west ends. We tried placement
blockages over these gaps, on the route-2 netlist, and judged them at global route and on the routed layout.

- route-3 blocked the H5 column gap beside both RAM rows and the H3 pair gap.
- route-4 blocked the H3 pair gap alone.

=====================================  ===========  ===========  ===========
Figure                                 route-2      route-3      route-4
=====================================  ===========  ===========  ===========
gcell edges over adjusted capacity      592          331          590
setup at global route, repaired (ns)    +0.440       +0.491       +0.495
hold at global route, repaired (ns)     +0.103       +0.039       +0.099
H5 detours over 0.5 mm                  18           36           18
H5 detours over 1 mm                    4            29           5
H3 detours over 0.5 mm                  15           7            14
H3 detours over 1 mm                    0            2            6
clk_core insertion (ns)                 2.593        2.684        2.649
clk_core skew (ns)                      0.448        0.393        0.433
=====================================  ===========  ===========  ===========

Blocking the H5 gap halved the congested edges but doubled the long H5 detours: the cells in the gap relay the
channel's nets southward, and without them more nets went round the block's east end. The H3 keep-out alone changed
the H3 detours little. Both moved the latest clock pin toward the 2.7 ns limit. We kept the route-2 floorplan.

Both runs stopped at the final database, without the ECO stage or sign-off, and their detours and clock figures
were read there. Those of route-2 were read after its ECO stage, which changes no clock net. Neither run had overflow
or router markers.
