R07: slice second pass, synthesis to sign-off
=============================================

The frozen RTL (commit 112781e) was built from an empty ``build/`` with ``make abstract-bcd_slice``
at flow commit 2a250f6, with the finish stage's report corrected in the next commit (the
database, DEF and netlists it writes are unchanged). The placement stages ran on
four threads and the later stages on eight, beside the top's placement.

What changed since R05
----------------------

- Floorplan: 0.48 um (ten M4 pitches) between stacked data macros. In R05 the ``read_data[0]``
  pin at a macro's lower edge broke the M4 spacing to the macro below at 8 places, which the
  router could not mend in 64 iterations.
- Power grid: over each SRAM a macro grid sets the M5 straps at 1.08 um, with vias to the
  macro's M4 strips and to the M6 straps that cross it (R05: the tag macro drew its current
  through one M5 to M6 crossing and dropped 2.77%).
- Clock tree: a leaf buffer more than 15 um from the centre of its registers is moved there, and
  each SRAM's tap is chosen by trial among four candidates with the arrival measured.
- ECO: the routed database is extracted in a session of its own and read as SPEF, slew and
  capacitance are repaired before setup and hold (hold with 10 ps to spare), and only the nets of
  new or resized cells are routed again.
- Finish: the SPEF is read back for each corner before the report.

Clock tree
----------

The builder left a leaf buffer of the gated carry clock 70 um from its nine registers, next to its
dummy load. On the global route their clock pins read 117 ps of slew at SS, which would have broken
sign-off's 60 ps at TT again (R05: 224 ps at 59 pins)::

    117.500702 {decoder.carry[2][44]_reg/CLK} clknet_4_11__leaf_decoder.g_carry.carry_clk
    clknet_4_11__leaf_decoder.g_carry.carry_clk: 8 pins over 75, driver clkbuf_4_11__f_decoder.g_carry.carry_clk BUFx12_ASAP7_75t_L, sinks 10

The tree stage now moves such buffers (ten in this run). The SRAM taps were first chosen with an
assumed 85 ps for the tap buffer, which R05's measurement suggested; measured at this stage the
buffer and the SRAM's clock pin take about 35 ps, and the SRAMs landed 25 to 85 ps early. One
correction from that measurement still left them from 78 ps early to 89 ps late, because a tap's
own arrival moves with the load that it takes on. Chosen by trial, they landed within -34.3 to
+42.0 ps of the registers' mean (275.9 ps at SS), against 80 to 130 ps late in R05::

    g_bank\[3\].g_macro\[1\].data_array.macro_data/clk from clknet_3_7_0_clk_tex_regs: +42.0 ps from the registers' mean of 275.9
    g_bank\[3\].g_macro\[2\].data_array.macro_data/clk from clknet_0_clk_tex_regs: -34.3 ps from the registers' mean of 275.9

The stage inserted 3,037 hold buffers (4,263 in R05) and read::

    slack after legalization
      ss setup wns    10.3 tns       0.0  hold wns    23.3 tns       0.0
      ff setup wns   119.8 tns       0.0  hold wns     7.3 tns       0.0

Routing
-------

Global routing ended without overflow (M2 50%, M3 46%, M4 39%, M5 20%, M6 20%). Its repair took
setup from -80.7 to +8.6 ps and FF hold from -33.9 to +13.7 ps with 1,286 hold buffers. The
detailed route reached no violation in its seventh iteration and 30 minutes, with no antenna
violation::

    Number of violations = 12857.
    Number of violations = 2146.
    Number of violations = 1644.
    Number of violations = 47.
    Number of violations = 5.
    Number of violations = 5.
    Number of violations = 0.

Extracted, the routed slice read +16.6 ps of setup at SS and +7.4 ps of hold at FF. The ECO
changed 6 cells (slew repair and hold to its 10 ps margin), removed the wires of their 6 nets, and
routed them again in 14.5 minutes, from 79 violations in its first pass to none.

The first finish run reported -33.7 ps of hold at FF, with 2.2 fF on the clock port's net. Its
report read the extraction directly in a session with two corners, and the fast corner carried no
wire parasitics: the same database read with its SPEF for each corner gives +7.4 ps. The finish
stage now reads the SPEF back for each corner. The extracted figures of R05 came from the same kind
of report and may carry the same error.

Finished slice
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells / area
     - 27,564 / 8,021.7 um2
   * - design area placed / after the tree / after global route and in the final database
     - 8,857 um2 (56%) / 9,184 um2 (58%) / 9,428 um2 (59%)
   * - slack in the final database, with its SPEF
     - setup +16.6 ps at SS, hold +7.4 ps at FF
   * - mean clock arrival at the registers (views)
     - 250.3 ps SS, 189.4 ps TT, 155.0 ps FF; latest register 313.0 ps at SS
   * - band and channel densities (budgets 60% and 45%)
     - 56.9%, 28.5%, 20.7%
   * - port registers from the clock mean (limit 50 ps)
     - at most 41.7 ps at SS and 28.5 ps at FF (``scripts/check_targets.tcl``)
   * - SLVT share
     - 0.4%
   * - detailed route violations / antenna violations
     - 0 / 0
   * - scan shift on ``final.v``
     - 8 chains passed
   * - stage times (s)
     - synthesis 42, placement stages 223, tree 535, global route 628, detailed route 1,953,
       ECO 1,097, finish 51

.. image:: img/bcd_slice_routed.png
   :width: 100%

Sign-off
--------

``signoff run signoff/bcd_slice.toml -j 7 --record`` ran every check on this GDS in 14 minutes::

    SIGNOFF FAIL bcd_slice (not signed off): 19 passed; failed: rtl, routing, drc, lvs, slack,
    clocks, electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults

Routing, drc, lvs, slack, clocks, electrical and record failed only because their pending rows of
R05 no longer had anything to cover (``nothing fails under the pending row``); those rows are
removed. The record check wrote ``runs/signoff.csv`` (14 figures). With the pending file updated, a
second full run on the same GDS (``signoff run signoff/bcd_slice.toml -j 6``, 20 minutes beside the
top's detailed route) compared them and ended::

    SIGNOFF OPEN bcd_slice (not signed off): 26 passed; open: rtl, ir; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - R05
     - R07
   * - setup at SS / hold at FF
     - +11.7 ps / -12.8 ps (6 scan endpoints)
     - +16.6 ps / +7.4 ps, every corner and mode met
   * - clocks: port skew at SS, clock slew at TT
     - 50.5 ps (limit 50), 223.9 ps (limit 60)
     - pass
   * - electrical: slew
     - 7 pins over, worst 410 ps
     - pass
   * - routing rules, drc, lvs
     - 20,000 and more markers, 5 wires missing from the GDS
     - pass (the deck ran on 36 of 180 windows)
   * - ir
     - VDD 2.77%, VSS 2.62% at a tag macro
     - VDD 1.91% (12 mV), VSS 1.16% (7.3 mV) at the tag macros, limit 0.5%
   * - rtl
     - 265 registers paired wrongly
     - 1,791 of 3,860 registers' next states and 176 of 962 SRAM inputs differ, from the same
       naming: synthesis names the decoder's ``comp`` registers ``comp[0..2][0..67]`` where the
       RTL has ``comp[0..11][0..16]``
   * - mutants, coverage, bench, equiv, gatesim, crossings, power, grid, sdc
     - pass
     - pass

The tag macro's 1.5 mW lands on 88 um2; the cells beside it drop 4.3 mV (0.7%) on their own, so the
0.5% share needs denser landings of the top's M7 as well as the slice's grid. The naming fault of
the rtl check needs a change to synthesis and a new slice run; neither was made in this pass. Both
are in ``signoff/pending``.

The slice's scan shift simulation passed all 8 chains on ``final.v``, and
``scripts/check_targets.tcl`` passed every floorplan, scan and port-register target on
``final.odb``; its IR sum failed because the top has no sign-off figure yet.
