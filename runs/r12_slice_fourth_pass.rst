R12: slice fourth pass, split supply pins and a new grid
=======================================================

R12 rebuilds the slice from synthesis with the flow of commit fb316d7, on eight threads (four in
the placement stages), beside the top's run R13. It carries four changes:

- Synthesis keeps every flop and leaves the FSM pass off (commit 1e75350), so that sign-off's rtl
  check can pair every register. The slice has 27,612 cells (R09: 27,272).
- Each place where a top M7 strap lands on a slice M6 strap is a supply pin of its own, and the
  top lands every 2.7 um per rail (R09: 10.8 um).
- The grid under the landings is denser: M6 at 2.7 um per rail, M5 straps under every other
  landing column, and wider M5 straps over the tag macros.
- ``scan_en`` is free in every flow stage, and a clock gate far from its tree's root is moved to it.

Grid
----

R09's worst node sat at a tag macro, 12 mV (1.91%) against 0.5%. The analysis feeds a macro's
current in along one column at its centre, and each M4 supply strip of a macro meets an M5 strap
through one row of V4 cuts at 11.8 ohm each. The current then ran sideways along the single M6
strap that crossed the tag macro to landings 10.8 um apart::

    VDD tag_pipe.g_tag[1].tag_array.macro_tag (83.806, 9.600) 0.617966 V
    M4 (83.463, 8.448) - M4 (83.806, 8.448)  0.649 mA

The grid was sized on R09's placed slice with OpenROAD's IR analysis, the macros' sign-off power
(tag macros 4.3 mW, data macros 5.9 mW) and the split pins as sources. Standard cells were left
out, so these are the macros' own drops:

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

The wide-M6 grid was built first. It took 38% of M6's routing resource, the total wire grew from
377,251 to 449,352 um on the global route, and a carry clock leaf whose sinks lay on both sides of
bank column 1 ran around it on M2 and M3 (139 and 180 um of guide), 192 ps of wire with 576 ps of
slew. Hold read -333.6 ps at SS after the global route, and that run was stopped. The built grid
takes 25% of M6 (R09: 12.5%).

Clock gates
-----------

The second run with the built grid read -95.2 ps of hold at SS on the global route (1,755
endpoints), every one in the decoder's lanes::

    1   18.2  233.7  143.2  258.3 ^ decoder.lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    4   22.1   44.1   88.6  347.0 ^ clkbuf_0_decoder.g_lane[0].lane.clk/Y (BUFx12_ASAP7_75t_L)

The lane gate stood 37.7 um from the root of its tree, and the hold repair on the global route's
estimate had not ended its first pass after 12 minutes, so that run was stopped too. The tree
stage now moves a gate whose only load is a tree buffer more than 15 um away next to it, after
legalization. It moved that one gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - R09
     - R12
   * - tree stage, after legalization (SS setup / FF hold)
     - +9.4 / +8.4 ps, 2,819 hold buffers
     - +9.1 / +8.0 ps, 2,522 hold buffers
   * - global route, before repair (SS setup / SS hold / FF hold)
     - -97.1 / +3.8 / -19.7 ps
     - -73.1 / -17.2 / -38.9 ps
   * - global route, after repair (SS setup / FF hold)
     - +10.2 / +13.2 ps, 1,760 hold buffers
     - +1.9 / +14.5 ps, 1,264 hold buffers
   * - global route wire
     - 377,251 um
     - 400,685 um
   * - detailed route
     - 0 violations, 31 min
     - 0 violations, 40 min
   * - ECO
     - 31 cells, 20 min a pass
     - 57 buffers, 3,841 nets rerouted, 25 min
   * - finish, extracted (SS setup / SS hold / FF hold)
     - +15.7 / - / +8.8 ps
     - +5.3 / +12.7 / +7.8 ps

Hold buffers of the routed slice by the pin that each chain of them ends at (a chain can end at
several):

.. list-table::
   :header-rows: 1

   * - class
     - R09
     - R12
   * - hold buffers, in chains
     - 4,610 in 2,632
     - 4,428 in 2,585
   * - scan-in pins
     - 1,226
     - 1,337
   * - data pins of registers
     - 353
     - 256
   * - logic gates ahead of a register
     - 1,389
     - 1,395
   * - SRAM inputs
     - 186
     - 201

The scan-in class is set by the chain order, which walks by location across clock gate groups,
and R12 does not change it. The SRAMs' clock pins land from 19.5 ps before to 39.3 ps after the
registers' mean of 271.4 ps at SS at the tree stage, measured tap by tap.

Sign-off
--------

``signoff run signoff/bcd_slice.toml --record`` (ten minutes on six cores): SIGNOFF OPEN, 27
passed; open: ir. The rtl check now pairs every register and every SRAM input (R09: 1,059 of
4,369 next states unproved)::

    PASS  rtl          6 of 6 items passed, 236 s
    FAIL  ir           0 of 2 items passed, 496 s
            fail drop/VDD: 0.54619 % (at most 0.5), 3.44 mV at clkbuf_macro_13 (74.844, 12.69)
            fail drop/VSS: 0.80063 % (at most 0.5), 5.04 mV at delaybuf_1_clk_tex (84.618, 5.4)
    figures: ... synth_cells=27598 ... cell_area_um2=4792.1 wire_length_um=3.3084e+05
      power_mw=83.997 period_ns=1 setup_slack_ns=0.005299 hold_slack_ns=0.007806
    SIGNOFF OPEN bcd_slice (not signed off): 27 passed; open: ir

The first run, before the pending rows were written, said FAIL on ir alone. The tag macros no
longer hold the worst nodes. Both lie in standard-cell rows inside the 1.08 um halo of tag macro 1's
grid, where the core grid's M5 straps stop and the macro grid's M5 straps cover only the macro, so
those rows' M2 rails are fed sideways. The next grid connects the rails in the halo to the macro
grid's straps, or ends the halo at the macro's edge.

Own checks on the routed slice: the scan shift simulation passes all 8 chains, and the target
check passes every floorplan, pin order and scan target. Its IR sum fails, because the top in the
build folder is still R08's.

.. image:: img/bcd_slice_r12_routed.png
   :alt: R12's routed slice
