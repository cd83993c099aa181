R26: fill match flops at the slices and the top's design repair on the placement estimate
=========================================================================================

R26 takes the top from synthesis to routing on the RTL of R25 with one change in the fill
router, and on the signed-off slice of R25, whose views it reuses. The slice is not rebuilt. Two
causes had kept the top from routing in R25: the fill router's 495 ps to a slice's
``fill_valid``, against the 250 ps that the slice ports leave the top, and a router error in the
global route stage's design repair.

Fill match flops
----------------

Each slice took ``fill_valid`` as the OR of two compares of a shared 3-bit slice number at the
west fill register. Placement put that register, the compares and the bus-select fan-out (130
multiplexers a slice) at x = 205 to 211 um, while the fill pins of the slices in column 0 sit at
x = 22 um, so R25's worst path ran 230 um from the register to ``g_slice[4]``, through four
repeaters, with 413 ps of slew at the pin.

Commit 6adf616 registers the match itself: one flop a slice and fill port, set when that port
accepts a fill for the slice, in the same cycle as before, and a relay copy for pair B. A slice's
``fill_valid`` is the OR of its two flops, and its port-1 flop selects the bus. The top's tree
stage (``flow/anatase_bcd/clock_tree.tcl``) then stands each slice's two flops and its OR gate
beside its ``fill_valid`` pin and takes out the repeaters between them (10). The bus selects that
the flops also drive had over 300 ps to spare in R25 and are buffered again there. The top RTL
checks (lock, design, bench with its twelve runs, coverage, mutants) and the four-state bench
pass on the new RTL.

.. list-table::
   :header-rows: 1

   * - tree stage, SS setup after repair and legalization
     - worst
     - TNS
     - ``fill_valid``
   * - R25 (shared slice number)
     - -320.7 ps
     - -3,399.6 ps
     - -320.7 ps (``g_slice[4]``)
   * - R26, match flops where placement left them
     - -186.8 ps
     - -7,416.8 ps
     - still the worst endpoint (``g_slice[4]``, -183.8 ps during the repair)
   * - R26, match flops at the pins
     - -157.7 ps
     - -9,624.6 ps
     - +9.2 to +24.0 ps, but ``g_slice[3]`` -77.7 ps and ``g_slice[7]`` -30.2 ps

The misses left at the tree stage are the input paths from ``fill*_valid`` into the fill
router's credit and match flops and from ``req3_*`` into west port 3, whose budgets count from a
reference register at 869.5 ps while the capture flops sit at 758 to 773 ps at SS, and which get
no reconvergence credit, so the 5% derates take about 80 ps of each.

Design repair on the global route
---------------------------------

R25's global route stage stopped in its first ``repair_design``, inside the router's
incremental route of a net that the repair had made::

    [ERROR GRT-0183] Net net8533: heap underflow during 3D maze routing.

Caught in a scratch copy of the stage, the net ran from a wire repeater that the repair had
placed at (30.1, 322.8) um, in the 6 um band above slice 0 on the input ``req0_pos[13]``, to the
next repeater below the slice at (42.6, 203.4) um. The top routes no signal over a slice, and
the maze search found no path. R26's own first run of the stage stopped the same way on another
net (net21944) 20 minutes into the repair.

Commit b194bb1 runs the top's first design repair on the placement estimate, inside the
incremental route and after the clock splits have read the global route's slews, so that the
legalizer moves the new cells before any of their nets is routed. The slice keeps its order; its
stage run again on the new script wrote a byte-identical ``global_route.odb``, so its signed-off
build stands. The stage then took 16 minutes (it had stopped after about 35).

.. list-table::
   :header-rows: 1

   * - top global route stage, SS setup / SS hold / FF hold
     - R25 tree database
     - R26
   * - after the first route
     - -207.4 / -2.6 / +0.1 ps
     - -78.2 / -19.2 / -32.6 ps
   * - after design repair
     - -211.4 / -2.6 / -0.5 ps (1,893 buffers on 956 nets)
     - -84.9 / -39.4 / -44.4 ps (2,215 buffers on 1,121 nets, 86 cells resized)
   * - after the clock balance
     - -82.0 / -0.3 / -13.0 ps
     - -67.1 / -6.3 / -11.5 ps
   * - after setup and hold repair
     - -62.8 / +15.4 / +6.2 ps
     - -29.9 / -6.3 / -4.4 ps
   * - stage result
     - -63.2 ps (scratch, not routed)
     - -29.9 ps (TNS -311.4, 25 endpoints), no overflow

The 25 endpoints are the fill router's credit registers and two slices' match flops, all from
``fill*_valid``; the hold miss is one scan input of an enable synchronizer.

Detailed route
--------------

The detailed route ran from that global route by ``make`` (6,351 s, peak 24.9 GB) and ended with
no violation after nine iterations (26,474, 7,315, 6,075, 468, 45, 8, 7, 7, 0), 1,307,250 um of
wire and 706,634 vias. R22's route had taken five iterations and 5,263 s.

.. image:: img/anatase_bcd_r26_routed.png
   :width: 700

The routed top, wires only (KLayout, ``flow/scripts/layout_image.py``, from the detailed route's
database).

ECO
---

The ECO stage first stopped in its check of detoured nets on a repeater name already in use: a
net that had got ``slew_repeater_<id>`` at the global route was slow again on the extraction
(c7deb63 gives such a repeater a fresh name). Run again from the detailed route's database:

.. list-table::
   :header-rows: 1

   * - routed top, SS setup / SS hold / FF hold
     - R22
     - R26
   * - routed extraction
     - -76.3 / +3.2 / -22.7 ps
     - -88.4 (TNS -1,060.3) / -17.4 / -13.7 ps
   * - after the ECO's repair, before its route
     - +0.2 / +13.0 / +10.0 ps
     - -47.2 (TNS -1,495.0, 107 endpoints) / +18.6 / +15.0 ps

The repair put 1,176 buffers on 1,043 nets for slew, 17 repeaters on detoured nets, 21 setup
buffers and 116 resized cells, and 1,000 hold buffers (2,462 new or resized cells). Its setup
repair passed -15.3 ps on the way and ended at -47.2 ps, which the hold repair left as it was.

The worst path on the routed extraction is R23's class, a slice's response port into an east
merge gate's enable, here from ``g_slice[3]``, with 168 ps of wire into one OR3x1 input::

    483.1 ^ g_slice[3].u_slice/clk_tex (bcd_slice)
    917.2 ^ g_slice[3].u_slice/rsp_port[0] (bcd_slice)
   1226.0 v wire33261/Y (BUFx16f_ASAP7_75t_L)
   1394.5 v _39591_/Y (OR3x1_ASAP7_75t_SL)
   1556.1 v g_east[0].u_east.u_merge_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
    -88.4   slack (VIOLATED)

The next are the scan outputs (``scan_out[22]`` -74.0 ps), the split merge gates' enables (-70.2
ps), a texel output (-46.0 ps), the match flops of ``g_slice[4]`` and ``g_slice[0]`` (-45.6 and
-38.6 ps), the miss addresses (-42.8 ps), the west port requests and the credit flops (-19.3 and
-16.7 ps).

ECO route and finish
--------------------

The ECO's route of every net ended at its 12-iteration cap with one violation (27,416, 7,460,
5,726, 85, ... 4, 1) after 7,501 s for the stage. Its database, extracted in the finish stage,
reads -49.3 ps of SS setup (TNS -1,223.1 ps, 140 endpoints) with the budget register chosen on
the extraction, as sign-off chooses it, and +26.0 ps of SS hold and +9.7 ps of FF hold. The ECO's
own repair had read the port paths about 10 ps better: it read the SDC on the placement estimate,
which put the budgets' reference register on ``g_west[3].u_west.g_row[13].row[13]_reg`` (671.6 ps
at SS, derated) instead of ``g_west[0].u_west.held_addr[16]_reg`` (681.5 ps), and the same
routed database read -39.4 ps that way. The finish stage's flavour swap changed 97 cells and took
SS setup to -41.0 ps (TNS -480.3 ps, 57 endpoints).

The one violation was an M2 spacing marker between ``net33276``, a wire repeater's net in the
channel west of ``g_slice[5]``, and the slice abstract's full-area M2 obstruction, 13 nm at
(172.218, 115.983) um. The slice's GDS has no metal within 0.3 um of that edge, and sign-off's drc
passed it, but its routing check failed on it. The wire patch (726060c; ``doc/flow.rst``, Clock
tree and routing) routed the net alone on its guides, with its jogs above the slice's north edge,
and the finish and GDS were run again with its fragment::

    make -o build/bcd_slice/final.odb WIRE_PATCH_anatase_bcd=flow/anatase_bcd/patches/r26_net33276.def gds-anatase_bcd

The signed-off databases come from that run at 726060c. The finish stage now finds and rewires
such nets itself from the ECO's route report and keeps the fragment in the build folder; run on
R26's ECO database in a scratch folder, it wrote the same fragment and a byte-identical
``final.odb`` (the router's checker over the net's guides: 12 markers before, 11 after).

The ``-o`` keeps the signed-off slice: its ECO and finish stages read scripts that changed after
R25 only where a repeater's name is taken (``slew.tcl``) or a marker is left (``finish.tcl``),
and its final database, views and GDS are byte-identical to R25's.

Sign-off
--------

The slice's ``signoff run --record`` on this RTL gave SIGNOFF PASS with 28 checks again (setup
+10.4 ps, hold +9.0 ps), since its record dated from before the fill router's change.

The top's first ``signoff run`` on the unpatched finish read SIGNOFF FAIL: the routing check's
M2 marker, the slice level's record as above, and pending rows under which nothing failed any
more (slew, port skew, gate simulation ``fills`` and M4.W.3, all removed). On the patched finish:

.. list-table::
   :header-rows: 1

   * - top, ``signoff run --record`` (R26)
     - figure
   * - verdict
     - SIGNOFF OPEN, 28 checks pass, setup under its pending row
   * - setup at SS (func)
     - -45.7 ps, ``req2_valid`` to ``g_west[2].u_west.held_addr[15]_reg/D``; 55 of 19,193
       endpoints, 0.692 ns in all; +52.6 ps at TT, +102.4 ps at FF
   * - hold
     - +9.7 ps at FF (a fill match flop into a slice's ``fill_valid``), +21.8 ps at SS
   * - output setup at SS
     - +5.4 ps (``scan_out[22]``)
   * - slew, capacitance
     - 0 pins over; worst 306.2 ps at SS against 320 (``clkgate_copy_3/SE``)
   * - ``clk_tex`` port register skew
     - 25.8 / 26.5 / 25.1 ps at SS / TT / FF (at most 50; R23: 52.7 / 52.5 / 59.0)
   * - static IR drop
     - 0.60% VDD, 0.59% VSS (at most 1.5%)
   * - drc, lvs, routing, gate simulation
     - pass (drc 258 rules; gate simulation 24 of 24, ``fills`` seed 2 included)
   * - power
     - 706.9 mW on the workload run at SS

The own checks on these databases: scan shift 72 of 72 chains at the top and 8 of 8 in the slice;
target checks pass at both levels (request, fill, miss and texel registers 13.3 to 25.8 ps from
the mean; IR sum 1.08%); flat timing reads -45.7 ps of SS setup (TNS -691.9 ps), as sign-off, and
meets hold (+9.0 ps at FF inside a slice) and shift; ``make handoff`` passes and packs 22 files.

The misses are input paths whose budgets count from the register at the mean clock arrival: the
tree clocks it about 90 ps (derated, with no reconvergence credit) after the capture flops at SS.
``req2_valid`` runs 290 um from its pin to the issue register of west port 2 and then through the
load enable of its 60 data flops (234 ps after the first gate); the others are ``fill*_valid``
into the fill router's match and credit flops, and the far slices' response ports into the east
merge registers (-34.0 ps at ``g_east[3].u_east.merged_data[78]``, behind a BUFx2 at 209 ps of
slew).

Open
----

- Setup at SS, -45.7 ps on 55 endpoints (``signoff/pending``). The flow now reads the ECO's
  constraints after its extraction (not yet laid out). The global route's slew repeaters, all
  BUFx4, also land on setup paths: a trial global route on a changed west port read -38.5 ps
  before them and -56.4 ps after, and no setup repair follows them there.
