R25: the signed -1, replays that keep their class, the SRAM derate and the hand-off
===================================================================================

R25 rebuilds both levels from an empty build folder on RTL with two fixes, with the SRAMs derated
by the kit's own corner spread, and with a hand-off that ships only files built and signed off
together. The slice was built three times, for one cause each after the first: the derate's
setup miss on the tag SRAMs' paths, and a short that the router left against an off-grid strap.
The slice's third build signs off (SIGNOFF PASS, 28 checks). The top was placed again and ran
from its tree stage on the signed-off slice's views.

RTL
---

Two faults, each with a testbench case that fails before its fix and passes after it:

.. list-table::
   :header-rows: 1

   * - fault
     - fix
     - case
   * - A BC6H signed interpolated value of -1 decoded to 0x8000. ``bcd_interp_lane`` took the
       sign from the value before finish_unquantize's scaling (BC6H Format, Unquantization of
       Color Endpoints), and the reference model had the same error, so the vectors agreed.
     - 10c2ccd: the sign only on a nonzero scaled magnitude, in the RTL and the model; the
       vectors written again (vector 201 is the block, five more vectors change).
     - ``formats`` phase ``signed_minus_one``: before, every texel 0x3c00ba2080008000 against
       0x3c00ba2000000000; the decoder unit bench fails 5 vectors at each lane count.
   * - A port stopped for good when a request that missed in a slice was replayed after its
       format was disabled. The west port classified the request again at each load, so it left
       by the bypass, and the slice's replay mark, wait flag and queue place for that port were
       never cleared.
     - cff11a9: a request keeps the class of its first issue for its replays (16 flops per
       port); the interface specification's slice ports section states that a missed request
       comes back to its slice.
     - ``formats`` phases ``enable_replay`` (the directed case) and ``enable_churn`` (random
       enables every 20 to 60 cycles): before, request 1 was never fetched and the bench stopped
       at 953 cycles without a delivery; the random phase alone failed 17 of seeds 0 to 20.

The slice synthesizes to 27,982 cells (27,819 in R24).

SRAM derate
-----------

The fakeram views are typical only and carried 10% at every corner. The kit's own flop
``DFFHQNx1_ASAP7_75t_L`` spreads 1.38 to 1.52 at SS and 0.70 to 0.76 at FF against TT over its
clock-to-output table (specification, Wrappers). Its medians times the 5% OCV give the SRAMs a
late derate of 1.50 and an early one of 0.70, and their setup checks 1.43. At SS the tag SRAM's
clock to output then reads 327 ps (240 before), and the path from it through the tag compare,
the hit and the miss table into the install count read -30.7 ps at placement, on SLVT cells::

    327.0  327.0 ^ tag_pipe.g_tag[1].tag_array.macro_tag/rd_out[6] (fakeram7_64x28)
    ...
    972.0 ^ install_count[3]_reg/D (SDFHx1_ASAP7_75t_L)
    -30.7   slack (VIOLATED)

Every path into the tag SRAMs had more than 380 ps of slack, so their clock taps now aim 60 ps
before the registers' mean (f0fdb88). They landed 69 and 74 ps early in the second build (60 and
57 ps in the third), and the tree stage's repair ended at +11.4 ps of setup at SS.

Short to an off-grid strap
--------------------------

The second build's ECO route ended with one violation, kept from its 7th iteration to its 12th::

    violation type: Short
        srcs: net:_04200_ net:VDD
        bbox = (57.4560, 12.0850) - (57.4610, 12.3360) on Layer M5

The tag SRAM straps stood 0.029 and 0.019 um off the 0.048 um M5 track grid, so a track lay 7 nm
from a strap's edge, and the router put the wire of a net that crosses the SRAM on it. Two tries
on that database did not mend it: routing the net alone again with every other wire in place put
it back on the same spot (2 violations), and so did the same with an obstruction over the spot,
which the router did not read in that session. Both tries were dropped. Commit 59e4f7a snaps the
tag and data macro straps to the M5 tracks, so a track beside a strap is either under it or a
full spacing clear, and the slice was built again from its grid stage.

Slice
-----

The third build (RTL cff11a9, flow 59e4f7a) ran every stage with ``make`` from the grid stage:
tree stage 482 s, global route 488 s, detailed route 1,334 s (0 violations), ECO 1,354 s (342
cells, 321 of them hold buffers, every net routed again, 0 violations), finish 124 s.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - SS hold
     - FF hold
   * - placement, after its repair
     - -20.8 ps (3 endpoints, install count)
     - not timed
     - not timed
   * - tree stage, after its repair
     - +13.4 ps
     - +23.3 ps
     - +9.9 ps
   * - global route, before / after its repairs
     - -188.0 / -0.5 ps
     - -32.3 / +27.3 ps
     - -47.7 / -25.2 ps
   * - routed extraction, before / after the ECO's repair
     - +6.8 / +11.5 ps
     - +26.2 / +26.2 ps
     - -37.4 / +15.0 ps
   * - finish
     - +9.7 ps
     - +26.0 ps
     - +9.0 ps

The global route's hold repair ended at +15.0 ps at FF, and its legalization (17.8 um at most)
left -25.2 ps on data SRAM write inputs, which the ECO repaired.
``signoff run signoff/bcd_slice.toml --record -j 6`` (12 minutes)::

    PASS  clocks       10 of 10 items passed, 400 s
    PASS  slack        36 of 36 items passed, 152 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 713 s
    SIGNOFF PASS bcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R24, third build
     - R25
   * - setup at SS
     - +4.7 ps
     - +10.4 ps (``fill_valid`` to a fill buffer slot)
   * - hold at FF
     - +10.7 ps
     - +9.0 ps (a decoder row register to a data SRAM write input)
   * - port registers from the mean, SS / TT / FF
     - 30.6 / 29.6 / 29.2 ps
     - 22.2 / 19.6 / 18.7 ps
   * - IR drop, VDD / VSS
     - 0.48% / 0.40%
     - 0.48% / 0.39% (tag SRAMs)
   * - worst slew at SS
     - within 320 ps
     - 290 ps
   * - gate simulations
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 86.7% / 85%
     - 86.7% / 85%
   * - power at SS
     - 84.3 mW
     - 84.3 mW
   * - cell area, wire
     - 4,736.4 um2
     - 4,774.4 um2, 335,500 um

.. image:: img/bcd_slice_r25_routed.png
   :width: 600

The third build's routed slice (KLayout, ``flow/scripts/layout_image.py``).

The first build (flow f0fdb88, with the old grid) ran to GDS and views with finish +5.0 ps at SS
and +11.0 ps at FF, but its ECO route left the short above; it was not signed off.

Top
---

The top's tree stage stopped on a failed vector index assertion in the removal of the gates' old
tree buffers, twice, since that loop destroyed loads that its own instance list still held
(c5d9ef9 collects first and destroys after each scan). The top was placed again on the third build's early views (setup
+10.3 ps at SS after the placement's repair). Its tree stage on the signed-off slice views
(flow c5d9ef9, 11 trunk buffers, 18 gate taps) read -472.8 ps of SS setup after the tree and
-320.7 ps after its repair, with hold met (+6.9 ps at SS, +6.4 ps at FF). Every failing path ends
at a slice's ``fill_valid``: the fill router's register is clocked 74 ps after the slice's
registers, its route to ``g_slice[4]`` takes 495 ps through gain buffers and an AO21x2 that
drives 41 fF, and the pin's slew of 413 ps turns the slice's setup arc into 452 ps (347 ps at
10 ps of slew)::

    1220.8 v _40945_/Y (AO21x2_ASAP7_75t_SL)
    1350.6 v g_slice[4].u_slice/fill_valid (bcd_slice)
    -451.9 1029.9   library setup time
    -320.7   slack (VIOLATED)

The slice's own worst setup path also starts at ``fill_valid`` (+10.4 ps into a fill buffer
slot), so the slice uses its whole 750 ps there and the top has to meet its 250 ps.
The global route itself ended with no overflow (1,381,626 um, 12 minutes) and read -207.4 ps of
SS setup, with hold -2.6 ps at SS and +0.1 ps at FF, before its repairs. The stage then stopped
in its first design repair, inside the router's incremental route of a net the repair had made::

    [ERROR GRT-0183] Net net8533: heap underflow during 3D maze routing.
    Error: global_route.tcl, 120 GRT-0183

The stage calls ``repair_design`` before it opens the incremental route. A trial from the same
tree database outside ``build/``, with ``global_route -start_incremental`` ahead of the repair,
stopped on the same net with the same error 20 minutes into the repair, so the order is not the
cause. The net and the repair's move on it have not been looked into. Any change to the stage's
script also rebuilds the signed-off slice from its global route, since both levels read it.

Hand-off
--------

``make handoff`` (7f6f251) now fails unless the top's finish stage recorded the slice LEF and
Liberty handed over, the top's GDS step recorded the slice GDS, LEF and top database, and each
level's last full ``signoff run`` read the files handed over (its ``report.json`` inputs). The top's
GDS is copied as its GDS step wrote it. On hand-made inputs it passes a matching set and fails a
rebuilt slice Liberty, a sign-off run on another slice GDS, a partial sign-off run and a GDS
written from another slice. The hand-off has not run on R25, since the top has no final database.

Not run in R25: the top's detailed route, ECO, finish and sign-off, the scan shift simulation, flat timing and the target check on R25's databases.
