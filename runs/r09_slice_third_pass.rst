R09: slice third pass, after two RTL changes
============================================

The RTL after the two changes below was built from its synthesis with ``make abstract-bcd_slice``
on eight threads (four in the placement stages), beside the top's run R10. Both changes are
recorded in the specification's RTL freeze section, with the report line that called for each.

What changed since R07
----------------------

- RTL: the slice's protocol, schedule, credit and single-port checks start only once a reset has
  been seen. Sign-off's gate simulation of the top runs the slices as RTL from a random or all-ones
  start, and every run stopped at the first clock edge::

      [1.0 ns] %Error: bcd_miss_table.sv:251: Assertion failed in anatase_bcd_tb.dut.u_g_slice[2].u_slice.miss_table.unnamedblk10: 'assert' failed.

  The single-port checks moved from the SRAM wrappers, which have no reset, into the slice and the
  tag pipeline. No logic changed. The top's gate simulation on its synthesized and placed
  netlists then passed all 24 runs (``signoff run --only gatesim``, 194 s).
- Synthesis: register arrays are mapped to flops word by word before the memory passes. Merged,
  the decoder's ``comp[12]`` of 17 bits had become ``comp[3]`` of 68, and the rtl check paired the
  registers wrongly (R07: 1,791 of 3,860 next states differ, 610 RTL and 526 netlist registers
  without a partner). The netlist now names them ``comp[0][0]`` to ``comp[11][16]`` as the RTL
  does, and no flop is left unnamed (three were). The slice has 27,272 cells (R07: 27,564).
- Views: every obstruction of the abstract covers the whole outline on M1 to M6. The early and
  the routed LEF are now identical; in R07 they differed by 0.55 um at the north edge, where the
  top routed into the strip (R08: three shorts).
- ECO: the nets of every cell within 3 um of a new or resized cell lose their wires as well, and
  the route runs to 12 iterations. The first ECO of this run stopped in its route::

      [ERROR DRT-1231] Pin decoder.row_data\[122\]_reg/SI does not have access point
      Error: eco.tcl, 92 DRT-1231

  on a register that the repair had not touched. With the wider clearing (4,494 nets) and four
  iterations it ended at 4 violations, and with twelve at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - R07
     - R09
   * - placed, setup at SS (ideal clocks)
     - not recorded here
     - +13.2 ps, 8,841 um2 (55%)
   * - tree stage, after legalization (SS setup / FF hold)
     - see R07
     - +9.4 / +8.4 ps, 2,819 hold buffers
   * - global route, after repair (SS setup / FF hold)
     - see R07
     - +10.2 / +13.2 ps, 1,760 hold buffers
   * - detailed route
     - 0 violations, 30 min
     - 0 violations, 31 min
   * - ECO
     - 6 cells, 14.5 min
     - 31 cells, 0 violations after a retry (20 min a pass)
   * - finish, extracted (SS setup / FF hold)
     - +16.6 / +7.4 ps
     - +15.7 / +8.8 ps
   * - mean register arrival at SS, TT, FF
     - 250.3 / 189.4 / 155.0 ps
     - 255.1 / 193.1 / 158.2 ps

Sign-off
--------

``signoff run signoff/bcd_slice.toml``: SIGNOFF OPEN, 25 passed; open: rtl and ir, both in
``signoff/pending``. The record check failed on the first run, because the hit latency (8, was 7)
and the cell area (4,727 um2, was 4,857 um2) had moved, and a run with ``--record`` wrote the new
figures to ``runs/signoff.csv``::

    figures: bench_hit_latency_cycles=8 bench_hit_requests_per_port_cycle=1 synth_cells=27258
      die_area_um2=16507 core_area_um2=15954 cell_area_um2=4727 wire_length_um=3.1099e+05
      power_mw=83.9 period_ns=1 setup_slack_ns=0.015673 hold_slack_ns=0.008798
    SIGNOFF OPEN bcd_slice (not signed off): 25 passed; open: rtl, ir

- rtl: 1,059 of 4,369 next states differ (R07: 1,791 of 3,860). 74 RTL registers
  (``decoder.alpha_table_next[46]`` and others) and 3 netlist registers
  (``decoder.secondary_bits[1]_reg``, ``decoder.secondary_bits[2]_reg``,
  ``decoder.subsets[3]_reg``) have no partner; the netlist's two ``secondary_bits`` and
  ``subsets`` names lie outside the RTL's 2-bit ranges. The cause was not found in this run.
- ir: 1.91% VDD and 1.16% VSS at the tag macros, unchanged, against 0.5%.

Own checks on the routed slice: the scan shift simulation passes all 8 chains of ``final.v``.
``make check-targets-final-bcd_slice`` passes every slice target (starting utilization 53.9%,
band density 56.1% against 60%, channels 25.4% and 20.5% against 45%, SLVT 0.6%, port skew at
most 42.5 ps at SS against 50 ps) and fails only the IR sum, which still adds the top's R08
figure (1.91% + 21.44%). Flat timing was not run, because the top has no routed netlist of the
current RTL yet.

.. image:: img/bcd_slice_routed.png
   :width: 600
