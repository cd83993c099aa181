Implementation flow
===================

Both levels are built by our own scripts: Yosys for synthesis and one OpenROAD Tcl script per
stage, each reading the previous stage's database and writing its own under ``build/<level>/``.
``make`` drives the stages and reruns a stage only when the content of one of its inputs changes
(scripts, constraints, the previous database, the RTL, and at the top the slice's views). The kit
files are read where they lie in ``$FLOW_HOME/platforms/asap7``.

Stages
------

================  ==================================  ===================================================
stage             script                              what it does
================  ==================================  ===================================================
synthesis         ``flow/scripts/synth.tcl``          flat netlist, LVT at SS, flops as DFFHQNx1
floorplan         ``flow/scripts/floorplan.tcl``      outline, macros, budgets, pins, tracks, taps
power grid        ``flow/scripts/pdn.tcl``            grid of the level, connectivity check
scan replacement  ``flow/scripts/scan.tcl``           DFFHQNx1 swapped to SDFHx1, SE on ``scan_en``
global placement  ``flow/scripts/global_place.tcl``   timing- and routability-driven
scan stitching    ``flow/scripts/stitch.tcl``         chains by location and clock gate, one domain a chain
repair_design     ``flow/scripts/resize.tcl``         port buffers, tie cells, slew, capacitance, fanout
detail placement  ``flow/scripts/detail_place.tcl``   legalization
repair_timing     ``flow/scripts/repair_timing.tcl``  setup repair at SS with SLVT, writes ``placed.odb``
report            ``flow/scripts/report.tcl``         paths, WNS and TNS, area, SLVT share, congestion
clock tree        ``flow/scripts/cts.tcl``            tree, SRAM clock taps, setup and hold repair at SS and FF
global route      ``flow/scripts/global_route.tcl``   routing guides, repair on routed estimates, antennas
detail route      ``flow/scripts/detail_route.tcl``   TritonRoute, antenna rounds
ECO               ``flow/scripts/eco.tcl``            repair on the routed extraction, route of every net
finish            ``flow/scripts/finish.tcl``         flavour swaps chosen by ``flavour.tcl``, fill, extraction, ``final.odb``, DEF, netlist, SPEF, SDC
GDS               ``flow/scripts/gds.sh``             KLayout merge of the DEF with the cell layouts
views             ``flow/scripts/views.tcl``          slice LEF, and Liberty at SS, TT and FF, one corner a session
================  ==================================  ===================================================

The targets are ``make synth-<level>``, ``floorplan-``, ``pdn-``, ``scan-``, ``global_place-``,
``stitch-``, ``resize-``, ``detail_place-``, ``place-``, ``report-``, ``cts-``, ``global_route-``,
``detail_route-``, ``finish-``, ``gds-`` and ``check-targets-<level>``, or the short form with
``LEVEL=<level>``. ``make abstract`` writes the slice's views, and every top stage depends on them.
``make ci-flow`` takes the slice through global placement and runs the checks below. ``make
signoff`` builds both levels to GDS, runs the sign-off command at each level, slice first, and then
the scan shift, four-state, flat timing and target checks.

The placement stages run on four threads and the stages from the clock tree on eight. The thread
counts are fixed in the scripts, because the placer and router give other results at another
count.

Libraries and cells
-------------------

Synthesis maps to the LVT libraries at SS. Every flop is a DFFHQNx1, since it is the only flop with
a scan twin (SDFHx1, which has only QN). DFFHQx4 and the other flops are barred, as are the small
``xp`` cells. The clock gate wrapper is read from ``flow/cells/bcd_clock_gate.v``, which places the
kit's ICGx1 with its test enable on the wrapper's ``test_enable``. ABC maps for a 1 ns delay
target without inserting buffers, because ``repair_design`` buffers with the placement in view (ABC's
own buffering added 4,400 cells to the slice and 5,400 to the top). SLVT cells are barred until
``repair_timing``, and the report counts their share against the 28% limit. The RVT buffer library is
read only because the constraints name BUFx4_ASAP7_75t_R as the driving cell.

Register arrays are mapped to flops word by word before the memory passes, and every flop is kept
with the FSM pass off, so that each flop keeps its RTL name and no two flops with equal contents
are merged. The RTL comparison of sign-off cannot pair a merged copy: in R09 the slice's replicated
endpoint bits and the copies of the install lead, and two decoder fields that the FSM pass recoded
to one-hot, left 1,059 of 4,369 next states unproved. With both settings the comparison of a
synthesized slice netlist proved every register (4,421 of 4,421), for 340 more cells (27,612).

Yosys caches merged Liberty files under ``TMPDIR``, keyed without their order, and ABC loses the
inverters and buffers of a merge that starts with the buffer library. We therefore list the SIMPLE
library first and give each level its own ``TMPDIR`` under ``build/``.

Constraints
-----------

There is one SDC per level and mode in ``constraints/``, in ps and fF. The functional mode holds
``scan_en`` at 0 and the shift mode at 1, with both clocks at 10 ns in shift. Port delays count
from the mean clock arrival at the registers (``at_mean_arrival``). Cells and nets carry 5% early
and late derates. The fakeram instances carry the kit's corner spread on top, because their views
are typical only (specification, Wrappers).

The crossings between ``clk_fab`` and ``clk_tex`` and the reset pins are bounded to 1 ns with
``set_max_delay -ignore_clock_latency`` and have no hold check. There are no clock groups.

The slice's own budgets follow from the top's split of a register-to-register path across the pin
edge. The slice inputs come from top registers placed next to the slice's pin edge (the arbitration
register for pair A, the spine request register for pair B), and every slice output leaves a slice
register and ends at a top register. We give each side 250 ps for its register and the route to
the pin:

- a DFFHQNx1 at SS needs about 80 ps from clock to output with a few loads,
- a buffered route of 30 to 40 um to the pin costs about 60 ps,
- the rest covers the 5% derate and the skew between the two clock trees.

So the slice's inputs carry an input delay of 250 ps, and its outputs an output delay of
1,000 - 250 = 750 ps. The top's 750 ps from a slice pin hold the five-source merge of a port bus
and its wire to the east register (about 500 ps). The slice's scan ports carry 30% of the period,
as the top's do.

Slice floorplan
---------------

The outline comes from the synthesized netlist after scan replacement at 54% utilization, counting
the cells, the taps and the 14 macros over the core. The frozen RTL measures 4,111 um2 of cells and
taps with 4,509 um2 of macros (8,620 um2), so the core holds 15,963 um2. The core is 140.02 by
113.94 um (2,593 sites by 422 rows, 54.0% at the start of placement), with a 1.08 um margin to the
die on every side, which makes the die 142.18 by 116.10 um.

- The twelve data macros stand in four bank columns of three (65.76 um, with 0.48 um between
  stacked macros, so that the ``read_data[0]`` pin at a macro's lower edge keeps its M4 spacing to
  the macro below), flush with the top of the core. Banks 0 and 1 face the west channel, banks 2 and 3 the east one, MY on the channel's west
  and R0 on its east, so every macro's pins face its channel. The outer columns touch the core's
  sides and the two inner columns stand back to back. Their origins sit on the 0.048 um M4 pitch,
  so their M4 pins lie on tracks.
- Each channel is 36.6 um wide. It holds the row assembly, the write data and the texel select of
  its two banks, and a partial blockage caps it at 45% during global placement. The legalizer
  stalls on partial blockages, so detail placement removes them first.
- A hard placement blockage covers each macro's 1.08 um power-grid halo. Inside it the core grid's
  M5 straps stop and the macro grid's straps cover only the macro, so a row there is fed sideways
  along its M2 rails: cells in tag macro 1's halo held R12's worst IR nodes (3.44 mV VDD and 5.04
  mV VSS, against 3.15 mV).
- The band below the columns is 49.1 um deep. The two tag macros face each other across a 10.8 um
  compare gap at the middle of the band, 5.4 um above the pin edge, so the input register sits
  between the pins and the tags.
- Every signal pin is on the south edge (M5), which faces the spine at the top. West to east:
  fills, misses, requests with hold and install count, clock and scan at the middle, responses.
  The order is in ``flow/bcd_slice/pin_order.tcl``.

The placed density budgets are 60% for the band and 45% for each channel.

Top floorplan
-------------

The spine height comes from a track count. About 1,500 west-to-east wires cross the pair boundary
(pair A's port buses, pair B's requests, the fill data and the misses). On half of the M4 and M6
tracks (0.048 and 0.064 um pitch) that is 18.2 wires per um, so the spine is 82.35 um (305 rows).
Four slices stand north of it (R0) and four south (MX), so each faces the spine with its pin edge.
Channels are 10 um, the west and east bands 20 um, and a 7 um band runs along the north and south
edges. With the 142.18 by 116.10 um slice this gives a die of 638.7 by 328.6 um (1.94:1). At 5 um
the north band held no VDD strap of M6, and the grid generator could not join its M7 there
(PDN-0179).

Requests, misses and fills enter on the west edge. The fill ports sit at the spine on either side
of ``clk_tex`` and ``rst_tex_n``, because their valid and ready pass through the shared credit and
order logic in the spine without a register. The miss ports come next and the request ports take
the outer stretches, since both are registered in the west band. Texels leave on the east edge,
AHB-Lite and ``clk_fab`` sit on the north edge at the middle channel, and the scan chains leave on
the south edge below their columns. The order is in ``flow/anatase_bcd/pin_order.tcl``.

Power grid
----------

In the slice, M1 and M2 rails follow the rows, M5 straps (0.12 um, 2.7 um pitch per rail) run
over the core, and M6 straps (0.288 um, 2.7 um pitch per rail) carry the current to the top's
landings. The top's M7 straps cross every slice at 2.7 um per rail, and each place where one meets
an M6 strap of its rail is a supply pin of its own (``flow/bcd_slice/pdn_pins.tcl``), 0.544 um
wide like the M7 strap. The top's IR analysis then takes a slice's current in at every landing.
With one pin per M6 strap, it took the current in at the pin's centre, up to 70 um from the
nearest landing, and read 4.84% at the slices' pins (R10). Every landing column has an M5 strap
below it, so that the landing stacks straight down to M5. With M5 under every other column
(5.4 um), the slice's worst nodes in sign-off were the SRAMs' clock buffers at the row ends beside
the macros' halos, fed along the 0.018 um M1 and M2 rails from a strap up to 5 um away: 3.42 mV on
VDD and 3.85 mV on VSS against 3.15 mV (R14). OpenROAD's own analysis of R14's routed slice, with
its default activity and the grid built again, read the worst drop 3.6 times lower on VDD (from
8.5 to 2.4 mV) and 3.1 times lower on VSS (13.4 to 4.4 mV) with the straps every 2.7 um.

Over each SRAM and its 1.08 um halo a macro grid sets the M5 straps denser: 1.08 um over the data
macros, and 0.216 um straps at 0.648 um over the tag macros. The analysis feeds a macro's current
in along one column at its centre, and each M4 supply strip of a macro meets an M5 strap through a
single row of V4 cuts (11.8 ohm each), so the drop at a tag macro was set by how many cuts and how
much M6 lay near its centre. With M6 at 5.4 um and landings every 10.8 um, a tag macro dropped
12 mV (1.91%, R09). The grid was sized on the placed R09 slice with the macros' sign-off power
(tag macros 4.3 mW, data macros 5.9 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - worst macro drop, VDD / VSS
   * - R09 grid, with split pins
     - 32.5 / 7.5 mV (a landing that no strap crossed)
   * - M6 at 2.7 um, landings every 10.8 um, tag M5 at 0.54 um
     - 6.0 / 4.7 mV
   * - the same, landings every 5.4 um
     - 4.2 / 3.7 mV
   * - M6 0.576 um wide at 2.7 um, landings every 5.4 um, tag M5 0.216 um at 0.648 um
     - 3.0 / 2.3 mV
   * - M6 0.288 um at 2.7 um, landings every 2.7 um, tag M5 0.216 um at 0.648 um (built)
     - 2.1 / 2.0 mV

The wide M6 straps took 38% of M6's routing resource, and on the global route a clock leaf that
crossed a bank column ran around it on M2 and M3, 192 ps of wire, so that slice run was stopped
(R12). The built grid takes 25% of M6 (R09: 12.5%), with four times as many landings.

At the top the rails, M5 (2.7 um pitch) and M6 serve the top's own cells, an M8 and M9 mesh
(1.6 um straps, 10.8 um per rail) covers the die, and M7 straps (0.544 um, 10.8 um pitch) stack
down to the top's M6. Over each slice a grid of its own, placed alike in every slice, runs M7
straps at 2.7 um per rail onto the slice's pins. The top routes no signal on M7 over the slices
(4,596 um of M7 in all in R11, none over a slice). The M6 to M7 cuts use a 0.078 um pitch and the
M8 to M9 cuts 0.114 um, because the default via arrays break the deck's V6 and V8 spacing.

Each rail's bumps stand on a 32.4 um square pitch (three mesh straps), each on a crossing of an
M8 and an M9 strap of its own rail, with the other rail's bumps half a pitch away. The grid
script writes the bump centres and the points where the top's M7 lands on a slice's M6 pins.
``make power-sources`` copies them into ``signoff/anatase_bcd.sources.toml`` and
``signoff/bcd_slice.sources.toml``, which the sign-off configurations include as their power
sources, and ``make signoff`` fails while the copies are out of date.

Scan
----

``scan.tcl`` swaps every DFFHQNx1 for an SDFHx1 of the same name, keeps the clock, data and output
nets, and connects SE to ``scan_en``. Until the chains are stitched after placement, each SI is
connected to the flop's own QN. ``stitch.tcl`` then finds each flop's clock domain by tracing its
clock pin back through clock gates and buffers to a clock port, cuts each domain into stripes of
equal count, one a chain, and walks each stripe out and back in bands so that the chain starts and
ends near its ports. Within each half of a stripe it visits each clock gate's flops in one run,
groups ordered by their centres along the same walk, while flops that no gate clocks are walked by
location among them. A hop between flops of different gates has the whole uncommon clock path
under the derates, and at the top's tree stage 4,744 hold chains ended at scan-in pins before the
grouping (R13) and 690 after it (R15). The slice has eight ``clk_tex`` chains, and the top seven ``clk_tex`` chains
and one ``clk_fab`` chain of its own flops (scan bits 64 to 71), while bits 0 to 63 pass through
the slices. A synchronizer's first stage is never the last flop of a chain. The stage writes
``scan_chains.txt`` with each chain's length for the shift simulation (``make scan-shift``).

At the top, once the tree is built and balanced, ``flow/anatase_bcd/chain_order.tcl`` puts the
flops between the first and last of each gate's run in an order that finishes one leaf net's flops
before the next, so that a hop crosses leaves only where it must. On R15's tree the hops between
leaf nets fell from 3,194 to 1,553 with the chain wire unchanged (R17). The scan-in class of hold
buffers did not fall with them at the global route: a hop between two flops on one leaf reads 15
to 20 ps of hold slack at FF, so the global route's hold margin of 20 ps gave nearly every hop a
buffer. The top's global route therefore repairs scan inputs to 10 ps, as the tree stage does, and
every other endpoint to 20 ps. No global route has yet run to its end with that split.

The sign-off modes hold ``scan_en`` by case analysis, 0 in the functional mode and 1 in shift.
Every flow stage frees it instead and cuts the paths that start at the port, so that its buffer
tree is repaired for slew at each stage and the scan-in pins are repaired for hold. With the enable
held at 0 from the tree stage on, the tree was last repaired on the placement estimate, and the
clock gates' SE pins at its far ends reached 0.76 ns of slew once routed, while hold repair never
saw the scan hops that missed hold in shift mode at the top (R11).

Clock tree and routing
----------------------

The tree is built from BUFx12 with clock wires estimated on M5 (19 ohm/um) and leaf clusters of at
most 20 um and 16 sinks, so that no leaf crosses a macro column. A leaf buffer that the builder
leaves more than 15 um from the centre of its registers is then moved there with its dummy loads:
one such buffer stood 70 um from its nine registers, whose clock pins read 117 ps of slew at SS on
the global route, against sign-off's 60 ps at TT.

The builder leaves a register that fell in no cluster on an inner net of its tree, among that
net's leaf buffers: two lane registers hung so on level-3 nets whose driver stood up to 112 um
away, and read 304 ps of clock slew at TT in sign-off (R14). Such a register is moved to the net of
the nearest leaf buffer on the same net. Where a branch point falls on a macro, the builder stands
its buffer at the macro's edge, however far from the branch's loads: two level-3 buffers of the
lane gate's tree stood at the west edge of the central macro block and drove seven leaf buffers
each, 50 to 90 um away in the east channel, whose inputs read 0.327 ns at SS in sign-off (R14). An
inner buffer of the builder's with six loads or more, the farthest over 60 um away, is moved with
its dummy loads to the centre of its loads.

The builder roots a clock gate's tree at the centre of its registers' bounding box, moved off any
macro there. The slice's row gate has 176 registers in the west channel and 16 in the east one, so
that centre fell on the central macro block and the root went to the block's east edge: three of
the gate's four level-2 buffers stood in the east channel and drove leaf buffers 46 to 91 um away
in the west, the global route took those nets 137 um round the block, and at FF the row registers
came up to 118 ps after the lane registers, more than the hold repair could make up (R18). In the
slice, before the tree is built, a gate whose centre falls on a macro and which has at most a fifth
of its registers on the far side of that macro block is cloned: the clone has the same clock,
enable and test enable, takes the far registers, and each copy gets a tree on its own side. Each
gate more than 15 um from the centre of its registers is then moved there, so that the clock tree
takes its clock pin near its registers and the enable path carries the distance instead. The top's
gates are not cloned or moved, since no top run has tried it.

The builder puts the root of a gate's tree at the centre of its registers, wherever the gate
stands. A gate whose only load is a tree buffer more than 15 um away is moved beside it after the
tree: the slice's lane gate, an ICGx1, drove its root 37.7 um
away, and on the global route that wire took 143 ps with 234 ps of slew, which left 1,755
endpoints missing hold by up to 95 ps (R12).

The macros' clock pins are taken off the clock before the tree and hung on it afterwards:

- Slice: each SRAM gets a BUFx12 beside its clock pin. Its four best taps on the ungated tree, by
  an estimate of 35 ps for the buffer and 0.6 ps/um of wire, are tried in turn with the arrival
  measured, and the one nearest the registers' mean is kept.
- Top: one tree over the whole die split its sinks by count, not by place. It hung a leaf of fill
  registers at x = 20 um on a branch at x = 440 um, whose wire buffers then clocked them 170 ps
  after the registers' mean, and the port registers spread over 191 ps at SS (R08). The top is
  therefore cut into regions, columns 74 um wide split into the spine and the bands north and
  south of it (``flow/anatase_bcd/clock_tree.tcl``). Each region gets a BUFx12 at the centre of
  its sinks. A trunk runs along the spine's middle from the west clock port with a BUFx12 every
  80 um, and a stop buffer hangs on it at each slice column and each region. A stop feeds a tap
  beside each of its slices' pins, or its region buffer. The tree builder then builds each
  region's tree and each clock gate's tree (``-clk_nets``), and nothing else.
- Top, after the trees (``flow/anatase_bcd/clock_trunk.tcl``): the builder treats a region's clock
  gates as plain sinks, so their registers came up to 110 ps after the region's others. The gates
  are therefore fed from the trunk net at their stop, by one tap buffer for the gates in each
  20 um square, and the builder's buffers that fed them are removed. The tap stands on the spine
  at the gates' x, with a second buffer beside gates more than 30 um from it. Taps placed at the
  gates, up to 160 um from the spine, drew the trunk's nets out to them: on the global route one
  trunk net carried 103 fF, and the next trunk buffer came 268 ps after it at SS and 215 ps at
  FF, a wire delay that the chains could not follow at FF (R10). Every feed, a stop or a gate
  tap, is then delayed to the latest one by a chain of BUFx4 ahead of its buffer. A region counts
  its registers' mean arrival, and a slice its pin's arrival plus the mean arrival at the slice's
  registers, which the slice's views write beside the model (``bcd_slice_ss.latency``).

At the top, each clock gate with more than 100 registers is cut by x into groups of at most 64,
and every group but the first gets its own copy of the gate, on the same clock, enable and test
enable. An east merge gate's 192 registers over 90 um took about 150 ps of tree below the gate, so
the balance put its clock pin that much before the registers, and its enable, which comes from the
slices' responses 150 um west, missed the gate's setup check by 51.1 ps on the global route (R20).

At the top, before anything else in the tree stage, each slice's two fill match flops and the
gate that drives its ``fill_valid`` are moved beside that pin, on the spine side, and the
repeaters between the gate and the pin are taken out. Placement put them beside the fill buses'
multiplexers, whose select they also drive, 130 to 200 um from the pin, and the tree stage read
-410 ps on the far slices' ``fill_valid``, against the 250 ps that the slice ports leave the top
(R26). The selects are buffered again with the other large fanouts below.

At the top, before the regions are cut, the slew buffers of every net with more than 100 sinks
are taken out and the net is buffered again by gain (``repair_design -buffer_gain``). A slice's
response port reaches about 200 merge gates in each east port through one match gate, and
buffered for slew alone that net was a chain of BUFx5 stages that took 420 ps and set the routed
top's worst setup path (R11). On R11's placed top the rebuffered path from the slice pin to the
merge gate's output took 415 ps instead of 631 ps, for 1.2% more area.

The tree is built on straight M5 wires, while the router takes a clock net between the macro
columns around them where their M5 and M6 are full: the row gate's level-2 net, about 60 um
straight across the central macro block, ran 137 um round its south end, and its four loads read
420 ps of slew at SS on the global route (R16). On the global route, after the design repair,
two or more tree buffers or clock gates of one clock net that read more than 200 ps and stand
within 30 um of each other get a BUFx12 at their centre and hang on it alone, and the incremental
route after the repair routes both nets. Loads far apart are left alone: in R16 a split buffer
stood 50 to 75 um from three loads of the ungated tree, and the data gate behind one of them came
86 ps after the registers' mean at SS, which failed the response registers' port skew.

Setup and hold are repaired at SS and FF after the tree with the SDC read again, so that port
budgets follow the built tree, and again on the global route's estimate, each time followed by
legalization and an incremental reroute. At the top the trunk's wires read slower on the global
route than on the M5 estimate, and the feeds spread from 784 to 1,007 ps at SS (R10). The top's
global-route stage therefore sets every feed's chain again on the global route's parasitics, in
rounds with an incremental route after each (``flow/anatase_bcd/global_route_clock.tcl``), before
the setup repair. Run after it, the balance took setup from -27.5 to -96.9 ps, and a second
repair on the placement estimate read -51.0 ps on the global route (R20). Hold is then repaired on
the placement estimate inside an incremental route (``flow/anatase_bcd/global_route_hold.tcl``).
The balance edits the chains by odb, outside any repair, and the estimator keeps the nets that
those edits touch marked invalid. An estimate from the global route leaves that mark and the
placement estimate clears it, while a repair that starts with marked nets stops with ``EST-0104``
(inconsistent parasitics state), as both top trials of R21 did. The balance therefore ends with
the placement estimate and then the global route's. With that, the setup repair on the global
route's estimate took the top from -113.2 to -8.8 ps (R22).
At the top the first design repair on the global route runs on the placement estimate, inside
the incremental route and after the clock splits have read the global route's slews. On the
global route's own estimate the repair routes each new net as it makes it, before legalization,
and the router stopped with GRT-0183 (heap underflow in its 3D maze) on a wire repeater that the
repair had put in the band above slice 0, on an input whose loads lie below the slice, which the
top crosses with no signal (R25, and again in R26). The slice's repair stays on the global route's
estimate.
A chain buffer that the balance takes out is bypassed and left without a load. In R10 the stage
crashed three times in the router's next legalization after a repair made outside an incremental
route, and ran on with the repair inside one. The hold repair on the global route's own estimate
ran 25 minutes at 3,782 endpoints without ending its first pass.

Clock nets route on M4 and above, signals from M2. The top's first global route is
resistance-aware (``flow/anatase_bcd/global_route_options.tcl``), so that the router moves
timing-critical nets to the less resistive upper layers. On R20's global route the repeater nets
of the far slices' miss addresses ran 94 to 112 um on M2 at 88 to 130 ps a stage, while M7
carried under 1% of the wiring. The detailed router stops after 12 iterations.

At the top the nets of the clock trunk, its stops, the gate taps and the slice taps, and
``clk_tex`` itself, are routed at twice the minimum spacing on M4 to M7 (58 nets). In R23 the
trunk's nets to the far slices carried 30 to 50% more capacitance routed than on the global
route, mostly coupling to the signal wires beside them, which moved a far slice's clock pin 37 ps
later than the tree stage had balanced it. The width stays at the minimum, since twice M4's width
is an even multiple of it, which rule M4.W.3 forbids. The top's global route also estimates with
resistance and capacitance per layer fitted to R22's routed extraction, which moved R22's
estimate from +0.8 to -16.0 ps of SS setup (extracted: -76.3 ps). The platform's values stay in
the tree stage, whose clock wires are modelled on M5.

``repair_design`` finds a slew miss on the loaded parasitics but plans its buffers on a straight
Steiner tree, so a net that the router takes round a macro block reads as short enough and is
left alone. In R19 a hold buffer on the west edge of the slice's central macro block drove a
repeater on its east edge over about 145 um, mostly M2 to M4, and read 385 ps of slew at SS on
the global route and 345 ps routed (limit 320), through both repairs. A driver twice as strong
read 325 ps, since the wire's resistance sets that slew. After the timing repair on the global
route, and after the ECO's design repair, every net whose slew is above the limit less the stage's
slew margin gets a BUFx4 half way along its routing guides (``flow/scripts/slew.tcl``). On R19's
global route that took the pin from 385 to 38 ps.

``eco.tcl`` reads the routed database with a SPEF that ``extract.tcl`` writes in a session of its
own, since extraction drops the router's minimum-area patches from the database that it reads. It
repairs slew and capacitance, then setup, then hold, with the placed cells locked, to 15 ps of
setup and hold at both levels, since the slice's route of every net took 6.5 ps of setup and 7 ps
of hold from the repaired figures in R19. Slew is repaired to 20% in the slice and 35% at the top.
The nets that the repair makes have no wires yet and are judged on the placement estimate, and at
the top four of them passed at 259 to 295 ps and were routed to 324 to 438 ps (R23). Then every signal net loses its wires and is
routed again from the guides. Around new cells alone the route walked the whole slice anyway (37
minutes for 32 cleared nets in R16) and ended with 912, 323 and 732 violations for 186, 1,496 and
235 changed cells (R14, R18, R19), while the slice's whole detailed route took 47 minutes and
ended with no violation (R19, as in R14 and R16). At the top, with the wires of only the 289 nets
of 202 changed cells removed, the router's first iteration walked the whole die as well (3,191
violations after it, 825 after the second), and it stopped twice on DRT-1231 at pins of registers
that the repair had not touched, 40 minutes into each attempt (R22). A reach of 3 um round each
changed cell took the wires of 38,491 of 57,855 nets at the top for 1,324 changed cells, and of
11,839 nets in the slice for 186 (R14). When the router stops on a pin without an access point
(DRT-1231), the nets of the cells within 3 um of that pin's cell lose their wires and the route
runs again, three times at most; the router's log of each attempt is kept, since only it names the
pin. The stage therefore routes every net again, not only those that the repair touched. The log
lists the changed cells, the cleared nets and the stage's time.

Routing every net again moves setup by tens of picoseconds: at the top the ECO repaired SS setup
to +13.5 ps and the routed extraction read -14.1 ps, on the far slices' miss addresses (R23).
``finish.tcl`` therefore lets ``flavour.tcl`` read the ECO's database with its own extraction in
a session of its own and, where SS setup is below 5 ps, run ``repair_timing`` with every move but
the swap to the faster threshold flavour switched off. A flavour twin has the same outline and
pins, so no wire changes. That session writes only the list of swaps, since the resizer's
callbacks removed the wires of all 24 nets on the 10 swapped cells when the swap ran in the
finish session itself (sign-off: 24 nets with no parasitics). The finish session applies the list
to the routed database with ``swapMaster`` and stops if a swap is not a flavour twin or a net on a
swapped cell has lost its wires; given a database with one such net stripped, it stopped. The
selection session stops if the repair added or removed a cell or changed a cell's connections;
allowed to swap pins, the repair changed ``_29556_``'s connections and it stopped (scratch runs on
R23's database). On R23 the swap changed 10 cells and took setup from -14.1 to -8.6 ps, the rest
being an east merge gate's enable whose path is all SLVT already. The slice meets the 5 ps, so its
database passes through unchanged. The stage then places fill of both threshold flavours and writes the hand-off
database, DEF and netlists before it extracts the SPEF.

A violation that the ECO's route leaves is mended by a wire patch in the finish stage. R26's ECO
route ended at its 12-iteration cap with one M2 spacing marker: ``net33276``, a wire repeater's
net in the channel west of ``g_slice[5]``, jogged on M2 13 nm from the slice abstract's full-area
M2 obstruction (sign-off's routing check failed on it; the slice's GDS has no metal within 0.3 um
there, so its drc did not). A detailed route of the routed database, with the net's wire removed,
reroutes every net in each window of its first pass (87 violations at 10% of it) and stopped on a
pin without access points after 7 minutes, in the default and the incremental rip-up modes alike.
For each net that a marker of the ECO's route report names, the finish stage therefore writes its
database, and ``flow/scripts/route_one_net.sh`` copies it, turns every wire within 10 um of the
net's guides into an obstruction, removes every other signal net, routes the one net on its
guides (2 minutes for ``net33276``, no violation) and writes its wiring as a DEF fragment under
the build folder. Held as special wiring instead of obstructions, the other nets made the
router's teardown stop on a double free. ``flow/scripts/wire_patch.tcl`` replaces the net's wire
with the fragment's and stops unless the net has exactly the connections that the fragment lists
(given a fragment with one pin changed, it stopped). The stage then stops unless the router's own
checker (``drt::check_drc``) over the net's guides reads none of the net's markers and no marker
that it did not read before. The checker runs on a written copy in a session of its own
(``flow/scripts/check_region.tcl``): run twice in the finish session, it read the patched
database as it had loaded the unpatched one, 12 markers before and after with the net's own among
them, and the stage stopped. That checker also reports about 105 corner-spacing, end-of-line and
minimum-width markers of other nets round ``net33276``, in the patched and unpatched databases
alike, which neither the router's report nor sign-off's routing check counts. The slice's ECO
route left no marker, so its finish passes through unchanged.

The slice's timing views come from ``write_timing_model``, one corner a session, and
``views.tcl`` corrects what the model leaves out. On R10's databases the top on the old views read
up to 82 ps kinder than flat timing on paths into the slices, and 7 to 10 ps harsher on paths out
of them:

- The SDC's driving cell and port load are dropped before the model is written, since the top adds
  its own. The port load had stayed in the output nets' reduction, 12 ps on ``rsp_port[0]``.
- The clock pin gets the slew that the top's BUFx12 gives it (20 ps at SS, 14 at TT, 11 at FF)
  instead of an ideal edge.
- Each input's setup and hold are timed again with the SDC's derates at input slews from 10 to
  640 ps and written as tables of the input slew, with a 320 ps limit on every input. The model
  had written one number per check, timed from an ideal edge without derates, and the top does not
  derate a check. A scan input reached by a 966 ps slew then read +130 ps on the views against
  -1 ps flat.
- Each output gets a second clock-to-output arc from its earliest path, for hold. The model writes
  only the latest path's delay, 7 to 14 ps kind for hold at FF.

With these, the top on the views stays within 2.2 ps of flat timing on the kind side at SS and FF.
Flat timing (``make flat-timing``) counts the port budgets from the same reference register as
sign-off, the one nearest the mean clock arrival over the top's own registers. Taken over the
slices' registers too, the mean had moved every ``clk_tex`` budget about 80 ps later for setup,
and flat setup read -93.1 ps against -62.6 ps at the top (R10) and -86.5 ps against -8.6 ps (R23).
While the SDC is read, ``at_mean_arrival`` sees only the top's own registers, and the check prints
each clock's reference register and mean arrival. On R23's databases it chose the registers that
sign-off did (``hit_count[2]_reg`` at 692.5 ps at SS) and read -7.4 ps of setup at SS on sign-off's
worst endpoint (-8.6 ps), with every other figure within 4.6 ps of sign-off's. It reads the SEQ
libraries from the copies in sign-off's run, in which the ICG passes a rising edge while its SE
is held at 1. With the kit's own files, the registers behind every clock gate went untimed in
shift mode.

The top starts before the slice is routed. Its placement stages read slice views written from the
placed slice (``build/slice_early``, ideal clocks; the LEF is the same as the routed slice's,
which the top's GDS step checks). Its stages from the clock tree on read the views in
``SLICE_VIEW_DIR``: the routed slice's by default, or ``build/slice_prov``, written from the
slice's global route with the placement estimate, to start the top's tree early.

Checks
------

``make ci-flow`` fails on an unconstrained or unclocked endpoint (``check_setup``), on an SDC name
that matches nothing (an STA "not found" warning), on a macro that is not fixed, leaves the core,
is off the grid, overlaps another or has the wrong orientation, and on a supply net that fails
``check_power_grid``. ``scripts/check_targets.tcl`` then holds the database to the floorplan and scan
targets:

- starting utilization of the slice within 2 points of 54%,
- placed density of the band and of each channel against their budgets,
- the slice's column orientation and channel widths, the top's channels (at most 12 um),
  slice orientation and aspect ratio (1.8 to 2.2),
- pin sides, and ``clk_tex`` inside the spine,
- the routing layer limit stored in the database against the locked limits, and no pin above the
  supply layer,
- no plain flop left, and every SE driven from ``scan_en``.
