R14: slice fifth pass, macro halos kept free of cells
=====================================================

R14 rebuilds the slice from synthesis with the flow of commit f1a35e7, on a new machine whose
build folder started empty (``make build/slice_prov/bcd_slice_ss.lib abstract-bcd_slice
gds-bcd_slice``). Synthesis gives 27,612 cells, as in R12.

What changed
------------

- A hard placement blockage covers each macro's 1.08 um power-grid halo. R12's worst IR nodes
  stood in standard-cell rows inside tag macro 1's halo, where the core grid's M5 straps stop and
  the macro grid's straps cover only the macro, so those rows' M2 rails were fed sideways.
- Scan chains visit each clock gate's flops in one run. The chains carry 4,287 flops in 8 chains
  of 535 and 536, with 11,612 um of chain wire from port to port.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - R12
     - R14
   * - tree stage, after the tree (SS setup / SS hold / FF hold)
     - not recorded
     - -163.3 / -84.9 / -66.2 ps
   * - tree stage, after legalization (SS setup / SS hold / FF hold)
     - +9.1 / - / +8.0 ps
     - +10.2 / +17.6 / +2.0 ps
   * - hold buffers at the tree stage
     - 2,522
     - 3,121 in 1,792 chains
   * - global route, before repair (SS setup / SS hold / FF hold)
     - -73.1 / -17.2 / -38.9 ps
     - -57.5 / -50.9 / -80.5 ps
   * - global route, after repair (SS setup / SS hold / FF hold)
     - +1.9 / - / +14.5 ps
     - -24.3 / +36.1 / -30.6 ps (3 endpoints at FF)
   * - hold buffers after the global route
     - 3,786
     - 5,889 in 3,241 chains
   * - global route wire
     - 400,685 um
     - 413,865 um
   * - detailed route
     - 0 violations, 40 min
     - 0 violations, 72 min (beside the top's tree and global-route stages)

Hold buffers by the pin class that each chain ends at (``scripts/hold_classes.tcl``; a chain can
end at several):

.. list-table::
   :header-rows: 1

   * - class
     - R12, routed
     - R14, tree stage
     - R14, global route
   * - scan-in pins
     - 1,337
     - 257
     - 886
   * - data pins of registers
     - 256
     - 436
     - 743
   * - logic gates
     - 1,395
     - 1,040
     - 1,624
   * - SRAM inputs
     - 201
     - 198
     - 189

The scan-in class fell with the chains grouped by clock gate, but the slice took more hold buffers
in all. The SRAM clock taps, chosen by trial at the tree stage, spread from 60.9 ps before to
75.3 ps after the registers' mean of 297.4 ps at SS (R12: -19.5 to +39.3 ps of 271.4 ps), and
on the global route the lane gate's tree had two leaf buffers 157 ps of wire behind their
driver, which left the global route's worst setup path at -24.3 ps::

    17   13.3   33.7  157.2  414.7 ^ clkbuf_leaf_42_decoder.g_lane[0].lane.clk/Y (BUFx12_ASAP7_75t_L)
    decoder.g_lane[1].lane.$86.$2.minuend[21]_reg/D (SDFHx2_ASAP7_75t_SL)  -24.29 (VIOLATED)

ECO
---

The ECO read the extraction at SS setup -19.8 ps and FF hold -33.1 ps, and repaired them with 183
new cells and 3 resized ones (SS setup +9.6, FF hold +10.1 ps on the extraction before the
route). Its first reroute, with the wires of 11,839 nets within 3 um of a change removed, stopped
after 30 minutes on a scan pin without an access point (``DRT-1231`` at
``tag_pipe.line_format[1][55]_reg/SI``), and the second cleared 11,590 more nets within 10 um.
That route ran 107 minutes and stopped at 912 violations from its fifth iteration to its twelfth,
nearly all on M2 and M3 in the east channel between bank columns 2 and 3 (x = 88 to 124 um): 503
end-of-line keep-outs, 140 spacings, 103 end-of-line spacings, 90 shorts. The stage took 8,409 s.
The detailed route before it had none.

The ECO stage now clears only the changed cells' own nets, as at the top, and on a stop at a pin
without an access point it clears the nets of the cells within 3 um of that pin's cell and routes
again, three times at most; the router's log of each attempt names the pin.

The ECO was then run again from the same routed database with that stage (commit 2635abf), by the
Makefile's command in a scratch folder. It made the same 186 changes and cleared 189 nets. Its
route went from 521 violations after its first iteration to 123, 114 and 0 after its fourth, in 28
minutes, and the stage then stopped on writing its DRC report, whose path had reached the router
unsubstituted (``ODB-0269``; fixed in 3f0fef0). It ran a third time with the fix and repeated
the second exactly: 0 violations, 2,433 s for the stage. Its database was copied into the build
folder and the finish, views and GDS stages ran by make.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R14
   * - ECO: changed cells, nets cleared, stage time
     - 57 buffers, 3,841 nets, 25 min
     - 186 cells (183 new), 189 nets, 41 min
   * - finish, extracted (SS setup / SS hold / FF hold)
     - +5.3 / +12.7 / +7.8 ps
     - +2.8 / +34.1 / +9.5 ps
   * - hold buffers, routed, in chains
     - 4,428 in 2,585
     - 6,067 in 3,286
   * - chains ending at scan-in pins / data pins / logic gates / SRAM inputs
     - 1,337 / 256 / 1,395 / 201
     - 887 / 747 / 1,665 / 189

The scan-in class fell by a third. The data and logic classes grew with the SRAM taps' spread and
the lane tree's slow leaves above; R14 has more hold buffers than R12 in all.

Sign-off
--------

``signoff run signoff/bcd_slice.toml -j 8 --record`` (20 minutes), on the GDS of the make stages
above::

    FAIL  ir           0 of 2 items passed, 1108 s
            fail drop/VDD: 0.54349 % (at most 0.5), 3.42 mV at clkbuf_macro_13 (74.844, 12.69)
            fail drop/VSS: 0.61063 % (at most 0.5), 3.85 mV at place2897 (89.181, 70.74)
    FAIL  clocks       8 of 10 items passed, 724 s
            fail slew/func/TT: 304.32 ps (at most 60), decoder.g_lane[1].lane.texel[11]_reg/CLK; 2 of 4287 pins over
    FAIL  electrical   7 of 13 items passed, 442 s
            fail slew/func/SS: 2 pins over; worst clkbuf_leaf_26_decoder.g_lane[0].lane.clk/A 0.3274 ns (at most 0.32)
    figures: ... synth_cells=27598 ... cell_area_um2=4915.6 wire_length_um=3.4426e+05 power_mw=84.102
      period_ns=1 setup_slack_ns=0.002782 hold_slack_ns=0.009462 ...
    SIGNOFF FAIL bcd_slice (not signed off): 25 passed; failed: ir, clocks, electrical

Every other check passed, rtl, drc, lvs, slack and gatesim among them. The pending rows for the
three failing checks were written after this run, so it recorded FAIL; with them the slice stands
open on ir, clocks and electrical. No run confirmed that.

- IR: the VSS drop fell from 0.80% to 0.61%, and no cell stands in a halo now. The worst VDD node
  is still ``clkbuf_macro_13``, an SRAM's clock buffer in the compare gap between the tag macros,
  whose rows meet a core M5 strap of each rail every 5.4 um, and the worst VSS node a cell at the
  east channel's edge beside a data column's halo. Both are fed along their 0.018 um M2 rails.
  The next grid needs M5 straps at a finer pitch beside the macros, or the rails tied to the
  macro grids' straps.
- Clock and pin slew: the lane gate's tree, whose level-3 net reaches its leaf buffers over long
  wires (157 ps of wire to two leaves on the global route), gives 0.327 ns at two leaf inputs and
  304 ps at two register clock pins at TT. No stage after the tree repairs a clock net. R12's
  tree of the same RTL passed.

Own checks on the routed slice: the scan shift simulation passes all 8 chains. The target check
(``make check-targets-final-bcd_slice``) fails the port register skew of the request group
(51.6 ps at SS) and the control group (63.2 ps at SS), against 50 ps, and its IR sum, which has no
top run to read.

.. image:: img/bcd_slice_r14_routed.png
   :alt: R14's routed slice
