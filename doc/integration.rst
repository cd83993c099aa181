Anatase-BCD integration notes
=============================

``anatase_bcd`` is placed in the GPU's texture unit as one hard block of 638.73 x 328.55 um. It
holds eight hardened ``bcd_slice`` partitions, four north and four south of a spine, and its own
logic in the spine and in the west and east bands. Requests, misses and fills enter on the west
edge, texels leave on the east edge, the AHB-Lite slave sits on the north edge and the scan ports
on the south edge. The top routes signals on M2 to M7 and the slices on M2 to M6, and M8 and M9
carry only power.

Every measured figure names the run record it comes from (R01 to R26 in the run table), and each
figure is given once, in the table of its section.

Hand-off files
--------------

``make handoff`` collects the views of both levels from the final databases under ``build/`` into
``build/handoff/`` and writes ``MANIFEST.txt`` with the sha256 of every file, the git commit and
each level's last sign-off verdict. It runs no flow stage. It fails if an input is missing or if
the inputs do not belong together:

- the slice's LEF and Liberty must have been written from the slice's ``final.odb`` and
  ``final.spef`` in place (the hashes in ``views.sum``), and no netlist, SPEF or GDS may be older
  than its level's ``final.odb``,
- the top's ``final.odb`` must have been built on the slice LEF and Liberty handed over (the
  hashes that its finish stage recorded), and the slice master in it must have the pins and size
  of that LEF,
- the top's GDS must have been written from its ``final.odb`` with the slice's ``final.gds`` and
  LEF handed over (the hashes that its GDS step recorded), and the slice cell in it must hold the
  same shapes as the slice's own GDS,
- each level's last full ``signoff run`` (its ``report.json`` under ``build/signoff/``) must have
  read the files handed over: the slice its ``final.odb`` and GDS, the top its ``final.odb``, its
  GDS and the slice's LEF, Liberty and GDS,
- the kit must still have a single extraction model (see SPEF below).

The top's GDS is handed over as its GDS step wrote it. The verdicts are recorded, not required, so
a hand-off of a design that is not signed off says so in its manifest.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/``
     - contents
     - built by
   * - ``bcd_slice/bcd_slice.lef``
     - slice abstract, every obstruction across the whole outline on M1 to M6
     - ``make abstract-bcd_slice``
   * - ``bcd_slice/bcd_slice_{ss,tt,ff}.lib``
     - slice timing model per corner, written without driving cells
     - ``make abstract-bcd_slice``
   * - ``bcd_slice/bcd_slice_{ss,tt,ff}.latency``
     - mean ``clk_tex`` arrival at the slice's registers per corner, in ps
     - ``make abstract-bcd_slice``
   * - ``bcd_slice/bcd_slice.v``
     - routed slice netlist, without supply pins
     - ``make finish-bcd_slice``
   * - ``bcd_slice/bcd_slice_{ss,tt,ff}.spef``
     - routed slice parasitics, one extraction
     - ``make finish-bcd_slice``
   * - ``bcd_slice/bcd_slice.{func,shift}.sdc``
     - slice constraints per mode
     - committed in ``constraints/``
   * - ``anatase_bcd/anatase_bcd.gds``
     - top layout with the slice layout merged
     - ``make gds-anatase_bcd``, slice cell checked by ``make handoff``
   * - ``anatase_bcd/anatase_bcd.v``
     - routed top netlist with the slices as cells, without supply pins
     - ``make finish-anatase_bcd``
   * - ``anatase_bcd/anatase_bcd_{ss,tt,ff}.spef``
     - routed top parasitics, one extraction
     - ``make finish-anatase_bcd``
   * - ``anatase_bcd/anatase_bcd.{func,shift}.sdc``
     - top constraints per mode
     - committed in ``constraints/``
   * - ``MANIFEST.txt``, ``logs/``
     - hashes, commit, and the logs of the checks above
     - ``make handoff``

SPEF
~~~~

The finish stage extracts each level with OpenRCX and the kit's ``rcx_patterns.rules``, which is
the only rule file in the ASAP7 platform and holds a single model with no corner in it. SS, TT and
FF therefore share one extraction, and the three SPEF files of a level are the same file under
three names. The corners differ only in their cell libraries. ``make handoff`` fails if the kit
gains rule files or models, because per-corner SPEF would then have to be extracted from
``final.odb``.

Pin order
---------

The floorplan stage places the pins from each level's pin order script. A group is spread evenly
over its span on the layer's tracks, so its pitch is the span over its pin count, rounded to a
track. Spans are measured from the die's south-west corner. Along the north and south edges the
order counts from the west end, along the west and east edges from the south end, and the pins of
a group run in the listed order from that end. A bus given as ``name[0:127]`` runs from bit 0.

The target check reads both tables below and compares them with the placed pins of the database
it checks, so CI holds the slice's table at every global placement. It fails if a group's pins
leave its edge, layer or span, if their order or the groups' order along an edge differs, if the
pitch is off by more than 5%, or if a signal pin belongs to no group.

Slice
~~~~~

Every signal pin of the slice is on its south edge, which faces the spine. The north row of slices
is placed R0 and the south row MX, so in both rows the pins face the spine and keep their
west-to-east order. Fills and misses lie toward the west band, the requests beside the arbiters,
``clk_tex`` with the scan ports at the middle of the edge, and the responses toward the east.

.. list-table:: Pin order of bcd_slice
   :header-rows: 1

   * - order
     - group
     - pins
     - edge
     - layer
     - span
     - pitch
   * - 1
     - fill
     - ``fill_valid``, ``fill_entry[0:1]``, ``fill_data[0:127]``, ``fill_credit``
     - south
     - M5
     - 2.000 to 38.389
     - 0.276
   * - 2
     - miss
     - ``miss_valid``, ``miss_ready``, ``miss_entry[0:1]``, ``miss_addr[0:33]``
     - south
     - M5
     - 38.389 to 48.342
     - 0.262
   * - 3
     - request
     - ``rst_tex_n``, ``invalidate``, ``req_valid``, ``req_port[0:1]``, ``req_seq[0:4]``,
       ``req_addr[0:33]``, ``req_format[0:1]``, ``req_pos[0:15]``, ``hold``,
       ``install_count[0:3]``
     - south
     - M5
     - 48.342 to 67.091
     - 0.280
   * - 4
     - clock and scan
     - ``scan_en``, ``scan_in[0:7]``, ``clk_tex``, ``scan_out[0:7]``
     - south
     - M5
     - 67.091 to 75.091
     - 0.444
   * - 5
     - response
     - ``rsp_valid``, ``rsp_port[0:1]``, ``rsp_seq[0:4]``, ``rsp_hit``, ``rsp_format[0:1]``,
       ``rsp_install_count[0:3]``, ``rsp_data[0:191]``
     - south
     - M5
     - 75.091 to 140.182
     - 0.314

Top
~~~

The top's order follows its interfaces. Requests, misses and fills enter on the west edge, with
the fill ports next to the spine because their valid and ready pass through the spine's credit and
order logic without a register, then the miss ports, and the request ports on the outer
stretches, since both are registered in the west band. Texels leave on the east edge, port 0 at
the north. The AHB-Lite port and ``clk_fab`` sit on the north edge at the middle channel, and the
scan ports on the south edge, the chains of each slice column below that column and the top's own
chains at the middle channel.

.. list-table:: Pin order of anatase_bcd
   :header-rows: 1

   * - order
     - group
     - pins
     - edge
     - layer
     - span
     - pitch
   * - 1
     - requests 3 and 2
     - ``req3_valid``, ``req3_ready``, ``req3_addr[0:33]``, ``req3_format[0:1]``,
       ``req3_pos[0:15]``, ``req2_valid``, ``req2_ready``, ``req2_addr[0:33]``,
       ``req2_format[0:1]``, ``req2_pos[0:15]``
     - west
     - M4
     - 7.000 to 98.100
     - 0.844
   * - 2
     - miss 1
     - ``miss1_valid``, ``miss1_ready``, ``miss1_addr[0:33]``
     - west
     - M4
     - 98.100 to 123.100
     - 0.694
   * - 3
     - fill 1
     - ``fill1_valid``, ``fill1_ready``, ``fill1_data[0:127]``
     - west
     - M4
     - 123.100 to 161.275
     - 0.294
   * - 4
     - texture clock and reset
     - ``rst_tex_n``, ``clk_tex``
     - west
     - M4
     - 161.275 to 167.275
     - 3.000
   * - 5
     - fill 0
     - ``fill0_valid``, ``fill0_ready``, ``fill0_data[0:127]``
     - west
     - M4
     - 167.275 to 205.450
     - 0.294
   * - 6
     - miss 0
     - ``miss0_valid``, ``miss0_ready``, ``miss0_addr[0:33]``
     - west
     - M4
     - 205.450 to 230.450
     - 0.694
   * - 7
     - requests 1 and 0
     - ``req1_valid``, ``req1_ready``, ``req1_addr[0:33]``, ``req1_format[0:1]``,
       ``req1_pos[0:15]``, ``req0_valid``, ``req0_ready``, ``req0_addr[0:33]``,
       ``req0_format[0:1]``, ``req0_pos[0:15]``
     - west
     - M4
     - 230.450 to 321.550
     - 0.844
   * - 1
     - texel 3
     - ``txl3_valid``, ``txl3_data[0:255]``
     - east
     - M4
     - 7.000 to 85.638
     - 0.306
   * - 2
     - texel 2
     - ``txl2_valid``, ``txl2_data[0:255]``
     - east
     - M4
     - 85.638 to 164.275
     - 0.306
   * - 3
     - texel 1
     - ``txl1_valid``, ``txl1_data[0:255]``
     - east
     - M4
     - 164.275 to 242.913
     - 0.306
   * - 4
     - texel 0
     - ``txl0_valid``, ``txl0_data[0:255]``
     - east
     - M4
     - 242.913 to 321.550
     - 0.306
   * - 1
     - AHB-Lite
     - ``clk_fab``, ``rst_fab_n``, ``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``,
       ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hburst[0:2]``, ``ahb_hprot[0:3]``,
       ``ahb_hwdata[0:31]``, ``ahb_hready``, ``ahb_hrdata[0:31]``, ``ahb_hreadyout``,
       ``ahb_hresp``
     - north
     - M5
     - 289.364 to 349.364
     - 0.632
   * - 1
     - scan, slices 0 and 4
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_in[32:39]``, ``scan_out[32:39]``
     - south
     - M5
     - 35.000 to 75.000
     - 1.250
   * - 2
     - scan, slices 1 and 5
     - ``scan_in[8:15]``, ``scan_out[8:15]``, ``scan_in[40:47]``, ``scan_out[40:47]``
     - south
     - M5
     - 187.182 to 227.182
     - 1.250
   * - 3
     - scan, top chains
     - ``scan_en``, ``scan_in[64:71]``, ``scan_out[64:71]``
     - south
     - M5
     - 307.364 to 331.364
     - 1.412
   * - 4
     - scan, slices 2 and 6
     - ``scan_in[16:23]``, ``scan_out[16:23]``, ``scan_in[48:55]``, ``scan_out[48:55]``
     - south
     - M5
     - 339.364 to 379.364
     - 1.250
   * - 5
     - scan, slices 3 and 7
     - ``scan_in[24:31]``, ``scan_out[24:31]``, ``scan_in[56:63]``, ``scan_out[56:63]``
     - south
     - M5
     - 491.546 to 531.546
     - 1.250

Where ``clk_tex`` enters
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_tex`` enters on the west edge at the middle of the spine (123.10 to 205.45 um), just north
of ``rst_tex_n`` and between the two fill ports. The spine carries the top's clock trunk. A
feeder runs from this pin east along the middle of the spine to the middle of the die, where the
trunk splits into an east and a west branch, each with a BUFx12 every 80 um and a stop at each
slice column and register region. Both ends of the die thus sit at the same depth of trunk, so
that the west port registers and the east texel registers are clocked through the same wire and
buffers at every corner. Every slice faces the spine with its pin edge, and its own ``clk_tex``
pin sits at the middle of that edge, so the trunk reaches both rows with short taps. The west end
is the start of the pipeline, which runs west to east from the request, miss and fill ports, and
the fill ports' unregistered valid and ready logic sits in the spine next to the pin. The target
check fails if ``clk_tex`` leaves the spine. The block has no other ``clk_tex`` pin, so the chip's
clock route must reach the west edge at the spine.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - clocks
   * - ``clk_tex``
     - west edge at the middle of the spine (top), middle of the pin edge (slice)
     - 1.0 ns, 10 ns in the shift mode
     - everything but the AHB-Lite slave
   * - ``clk_fab``
     - north edge, first pin of the AHB-Lite group
     - 2.5 ns, 10 ns in the shift mode
     - the AHB-Lite slave, asynchronous to ``clk_tex``

Both constraints use 30 ps of setup and 8 ps of hold uncertainty and 5% early and late derates
(on the SRAMs 1.50 late and 0.70 early, from the kit's corner spread). The crossings between the
clocks go through two-flop synchronizers and are bounded to 1 ns with no hold check, so the chip
may run the clocks from unrelated sources.
``clk_fab`` must stay at most half the frequency of ``clk_tex``, because a ``FORMAT_ENABLE`` write
in the first ``clk_fab`` cycles after a texture reset is safe only then.

At the top a trunk feeds one stop per slice column and per clock region, and every feed is delayed
to the latest by a chain of BUFx4. A slice counts as a feed with its pin arrival plus the mean
arrival at its own registers, which the ``.latency`` file beside its Liberty gives. The port registers of
the top (west request, miss and fill registers and east texel registers) are never gated and are
balanced as one group to within 50 ps of the clock's mean arrival.

The slice's Liberty carries its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
on ``clk_tex``. A tool that reads the Liberty alone sees the clock at the slice's registers that
much after the pin. The ``.latency`` file is the mean of that arrival, the figure that the slice's
port budgets count from.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - value
     - run
   * - slice, mean ``clk_tex`` arrival at its registers (``.latency``), SS / TT / FF
     - 287.0 / 214.4 / 173.6 ps
     - R25
   * - slice Liberty, min and max clock tree path (rise), SS / TT / FF
     - 221.3 and 374.6 / 166.2 and 288.5 / 134.8 and 240.5 ps
     - R25 views
   * - slice, port registers from the mean arrival (limit 50 ps), SS / TT / FF
     - 22.2 / 19.6 / 18.7 ps in sign-off
     - R25
   * - top, trunk target of the tree stage at SS
     - 752.3 ps
     - R13
   * - top, feeds after the balance on the global route, SS
     - 667 to 690 ps
     - R13
   * - top, mean ``clk_tex`` arrival at its registers, SS
     - 824.8 ps (R11 not recorded)
     - R10
   * - top, port registers from the mean arrival (limit 50 ps), SS / TT / FF
     - 25.8 / 26.5 / 25.1 ps in sign-off, met (R23: 52.7 / 52.5 / 59.0 ps)
     - R26
   * - top, port registers in the target check, SS / FF
     - request 14.8 / 14.1 ps, fill 13.4 / 13.9 ps, miss 13.3 / 13.5 ps, texel 25.8 / 25.1 ps
     - R26
   * - top insertion at TT and FF, ``clk_fab`` insertion
     - not recorded since the region trees of R10
     -

Resets
------

Both resets are active low, may assert at any time and are synchronized by two flops in their own
domain, in assertion and release. Every flop has a synchronous reset or none, so each clock must run
while its reset is low, and ``scan_en`` must be 0.

Texture reset alone (``rst_tex_n``)
  Cached blocks, miss entries, replay buffers, counters, order FIFOs and fill credits are cleared.
  The pin must stay low for at least 16 ``clk_tex`` cycles. The reset reaches the logic in about
  5 cycles, and responses to requests accepted before it can still be delivered until then. From
  the cycle after edge 6 ``reqP_ready``, ``txlP_valid`` and ``missM_valid`` are 0, and
  ``reqP_ready`` rises again at the seventh ``clk_tex`` edge after release. The memory side must
  drop every outstanding miss, return no fill for a miss accepted before the reset, and hold
  ``missM_ready`` and ``fillM_valid`` at 0 while ``rst_tex_n`` is 0. ``FORMAT_ENABLE`` keeps its
  value and the AHB-Lite slave keeps working. ``STATUS[0]`` reads 0 and counter reads end with
  ERROR until the domain is out of reset.

Fabric reset alone (``rst_fab_n``)
  The AHB-Lite registers return to their reset values, so every format is enabled again once the
  value has crossed to ``clk_tex``. The pin must stay low for at least 6 ``clk_tex`` plus 2
  ``clk_fab`` periods (11 ns at the target clocks), so that an enable probe or invalidate handshake
  in flight drains first. ``ahb_hreadyout`` is 0 from the third ``clk_fab`` edge after the fall
  and first 1 again at the fourth edge after the rise. The texture domain keeps running, and an
  invalidate pending at the fall may or may not be carried out.

At power-up we expect the following order:

1. Start both clocks, with ``scan_en`` at 0 and both resets low.
2. Hold ``rst_tex_n`` low for at least 16 ``clk_tex`` cycles and ``rst_fab_n`` for at least the
   fabric minimum above. The domains are independent, so the releases may come in either order.
3. Keep the memory side's ``missM_ready`` and ``fillM_valid`` at 0 until ``rst_tex_n`` is high.
4. Send requests once ``reqP_ready`` is 1, and let software wait for ``STATUS[0]`` = 1 before it
   reads a counter.

Port timing budgets
-------------------

Budgets are external input and output delays in the functional mode. They count from the mean
``clk_tex`` or ``clk_fab`` arrival at the block's own registers, not from the clock pin, so the
chip's registers on these paths must be clocked at about that mean (see Clock figures). Every input
is driven by a BUFx4_ASAP7_75t_R and every output loaded with 5 fF, and the minimum delay is 0 on
every port. The requirements give one direction of each interface, and the other direction is our
own budget.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - request
     - ``reqP_valid``, ``reqP_addr``, ``reqP_format``, ``reqP_pos`` in, ``reqP_ready`` out
     - ``clk_tex``
     - input 400 ps, ``reqP_ready`` 400 ps (ours)
   * - texel
     - ``txlP_valid``, ``txlP_data`` out
     - ``clk_tex``
     - output 450 ps
   * - miss
     - ``missM_valid``, ``missM_addr`` out, ``missM_ready`` in
     - ``clk_tex``
     - output 500 ps, ``missM_ready`` 500 ps (ours)
   * - fill
     - ``fillM_valid``, ``fillM_data`` in, ``fillM_ready`` out
     - ``clk_tex``
     - input 550 ps, ``fillM_ready`` 550 ps (ours)
   * - AHB-Lite
     - ``ahb_*``
     - ``clk_fab``
     - 1.25 ns each way
   * - texture reset
     - ``rst_tex_n``
     - ``clk_tex`` edge at the pin
     - input 300 ps, 1 ns to the first synchronizer stage, no hold check
   * - fabric reset
     - ``rst_fab_n``
     - ``clk_fab`` edge at the pin
     - input 750 ps, 1 ns to the first synchronizer stage, no hold check
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_tex``, bit 71 ``clk_fab``
     - 30% of the period (300 ps and 750 ps in func, 3 ns in shift)
   * - every port in shift
     -
     - both at 10 ns
     - 30% of the period (3 ns)

All outputs come from registers except ``fillM_ready``, ``ahb_hreadyout`` and ``ahb_hresp``, which
pass a little logic after their flops. The slice's own budgets (250 ps on inputs, 750 ps on
outputs, 30% on scan) matter only inside the top and are derived in the Anatase-BCD
specification, section Boundary budgets.

Power
-----

The supply pins of the top are its M9 straps, VDD and VSS, and the chip connects through bumps
onto them. The flow has no bump cells. The power grid stage writes the bump centres, which
sign-off reads from ``signoff/anatase_bcd.sources.toml``, and the chip's bumps must stand on those
points.

- Bumps: each rail on a 32.4 um square pitch, every bump on a crossing of an M8 and an M9 strap
  of its own rail. VDD starts at (13.88, 13.88) um and VSS is offset by half a pitch in both
  directions, which gives 200 VDD and 190 VSS bumps.
- M8 and M9: a mesh over the whole die, 1.6 um straps at 10.8 um per rail, VDD and VSS
  alternating every 5.4 um from an offset of 2.0 um.
- M7: 0.544 um straps at 10.8 um per rail down to the top's own M6, and over each slice at
  2.7 um per rail onto the slice's supply pins. Each slice gets its M7 straps at the same place in
  every copy, so that its landings match the sources of the slice's own IR run.
- Slice: one M6 supply pin, 0.544 by 0.288 um, at each landing (2,132 VDD and 2,129 VSS), on M6
  straps of 0.288 um at 2.7 um per rail, M5 at 5.4 um (1.08 um over the data SRAMs, 0.648 um over
  the tag SRAMs), M1 and M2 rails. The top's own cells use M5 at 2.7 um.

The static drop allowed is 2% per rail at SS (12.6 mV at 0.63 V), shared as 0.5% for the slice
and 1.5% for the top. Both levels meet their shares in sign-off.

.. list-table:: Power and static IR drop at SS
   :header-rows: 1

   * - figure
     - value
     - run
   * - fakeram7_128x64 power, each (assumed, 12 per slice)
     - 3.0 mW
     - sign-off limits of the slice
   * - fakeram7_64x28 power, each (assumed, 2 per slice)
     - 1.5 mW
     - sign-off limits of the slice
   * - slice power
     - 84.3 mW
     - R25
   * - top power with the eight slices
     - 706.9 mW on the workload run at SS
     - R26
   * - slice drop, VDD / VSS (limit 0.5%)
     - 0.48% (3.05 mV) / 0.39% (2.48 mV), at the tag macros
     - R25
   * - top drop, VDD / VSS (limit 1.5%)
     - 0.60% (3.77 mV) / 0.59% (3.74 mV), at a clock stop buffer at (472, 164)
     - R26
   * - sum of both levels, VDD / VSS (limit 2%)
     - 1.08% in the target check (R25's slice with R26's top)
     - R25 and R26

Scan
----

Every flop is a scan flop. The chains are stitched by location after placement, one clock domain
a chain, and the slice chains pass through the top to ports of their own. Scan bit ``8s+c`` is
chain ``c`` of slice ``s``, bits 64 to 70 are the top's ``clk_tex`` chains and bit 71 its
``clk_fab`` chain.

``scan_en`` drives the SE pin of every scan flop and the test enable of every clock gate, so the
gates are open while shifting. It is held at 0 in the functional mode and at 1 in the shift mode,
where both clocks run at 100 MHz. The functional mode times the capture paths at 1 GHz with
``scan_en`` at 0. Neither mode times a change of ``scan_en``, so the tester should change it with
the clocks stopped or slowed.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - ports
     - chains
     - flops a chain
     - run
   * - slice
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8 on ``clk_tex``
     - 535 to 536
     - R16
   * - top, its own flops
     - ``scan_en``, ``scan_in[71:64]``, ``scan_out[71:64]``
     - 7 on ``clk_tex``, 1 on ``clk_fab``
     - 1,218 to 1,219, and 60 on ``clk_fab``
     - R10
   * - top, slices
     - ``scan_in[63:0]``, ``scan_out[63:0]``
     - 64 on ``clk_tex``
     - as the slice
     - R16

The shift simulation of the routed netlists passed all 8 slice chains (R16) and all 72 top chains
(R10). It was not run on the top since R10, since R11 left no routed top of the current flow and
R13, R15 and R17 stopped at the global route.

Performance
-----------

A request accepted at edge ``e`` that is granted at once and hits is delivered in the cycle after
edge ``e+8``. A port sustains one request a cycle while its requests go to slices no other port
wants in that cycle, hit, and meet no slot reserved for a fill. The figures below come from the
testbench's ``workload`` run (RTL in Verilator, 3,000 conflict-free hits per port after a warm-up,
with ``CONFLICT_COUNT`` and ``MISS_COUNT`` checked unchanged) in the sign-off run of R23, the latest
that ran the bench, on the RTL of commit 4233c74.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - hit latency, every measured hit
     - 8 cycles
     - at most 12
     - R23
   * - sustained conflict-free hits
     - 1.0 request per port per cycle
     - 1.0
     - R23

Misses are slower by design. A slice decodes one block every 13 cycles at its three lanes and
holds two fills ahead of its decoder.

What is estimated
-----------------

These figures rest on models or abstracts and are estimates, not measurements of the layout:

- Every timing figure through an SRAM. The fakeram views are typical only (218 ps clock to output,
  50 ps setup and hold) and carry derates taken from the kit's corner spread (late 1.50, early
  0.70, setup checks 1.43; specification, Wrappers). This covers the slice's slack, the slice
  Liberty's arcs and the top's and flat timing through the slices.
- The top's timing rests on the slice's timing views. Flat timing over both levels' netlists and
  SPEF is the check of that. On R23 it read within 1.2 ps of sign-off at the top's paths.
- Wire parasitics at SS and FF, since one extraction model serves every corner (see SPEF).
- Every power and IR figure, because the SRAM powers are assumed (Power and static IR drop table),
  and the top's IR run takes each slice's current in at its supply pins, one at each landing of
  the top's M7 straps (4,261 in each slice).
- The SRAM layout. The kit has no layout for the fakeram macros, so the GDS holds them as empty
  cells, and drc, lvs and density leave them out.

Known limits and open items
---------------------------

The design is not signed off. The items below stand in ``signoff/pending`` or in the target and
flat timing checks. Clock skew and IR drop figures are in their tables above.

.. list-table:: Open timing and electrical figures
   :header-rows: 1

   * - item
     - figure
     - run
   * - top setup at SS
     - -45.7 ps in ``signoff run``, 55 of 19,193 endpoints: a request's valid into west port 2's
       issue register, the fill ports' valids into the fill router's match and credit flops, and
       the far slices' response ports into the east merge registers, all behind input budgets
       that count from a register clocked about 90 ps after them (derated) at SS
     - R26
   * - top hold, both modes, SS / TT / FF
     - met, +9.7 ps at FF, +21.8 ps at SS
     - R26
   * - top slew (limit 0.32 ns)
     - met, worst 0.306 ns at SS
     - R26
   * - top drc, routing, lvs
     - met in ``signoff run`` (routing after the wire patch of one net)
     - R26
   * - top gate simulation
     - met, 24 of 24 runs
     - R26
   * - flat timing over both levels, functional mode
     - setup -45.7 ps at SS, as sign-off, hold +9.0 ps at FF inside a slice, with the budgets
       counted as sign-off counts them
     - R26
   * - flat timing, shift mode
     - met, hold +9.0 ps at FF inside a slice
     - R26
   * - slice setup at SS / hold at FF
     - +10.4 ps / +9.0 ps in ``signoff run``, met, with the SRAM derate from the kit's corner
       spread
     - R25
   * - slice port registers from the mean (limit 50 ps)
     - 22.2 ps at SS, 19.6 ps at TT, 18.7 ps at FF, met
     - R25
   * - slice IR drop (limit 0.5%)
     - 0.48% VDD, 0.39% VSS, at the tag SRAMs, met
     - R25
   * - top setup and hold on the routed extraction, with the SRAM derate from the kit's corner
       spread
     - setup -88.4 ps at SS (a slice's response port into an east merge gate's enable), hold
       -17.4 ps at SS and -13.7 ps at FF; -47.2 / +18.6 / +15.0 ps after the ECO's repair, before
       its route (not yet finished or signed off)
     - R26

- The ECO at both levels routes every net again, since a route of the changed nets alone walked
  the whole die and stopped on pins without access points (R22). At the top that route gave back
  27.6 ps of setup (R23).
- The slice signs off on its own on this RTL (R25's layout, its sign-off run again in R26), and
  the top's ``levels`` check passes on it (R26).
- The miss table's waiting queue hands freed entries to the waiting ports in the order in
  which they found the table busy (interface specification, table Where requests meet). Before
  R24 the port whose lookup arrived first took each entry that freed, and under a steady stream
  of misses to one slice a port waited more than 2000 cycles (R23).
- The SDC files source the sign-off tool's SDC procedures (``/opt/signoff/sdc.tcl``) for
  ``at_mean_arrival``, which refers the port delays to the mean register arrival and, once the tree
  is built, to a reference pin. A tool without those procedures cannot read the files as they are
  and must refer the port delays to the mean arrival itself (Clock figures table).
- ``scan_out`` is tied to 0 in the RTL, and the chains exist only in the flow's netlists, so an RTL
  simulation of the chip sees no scan path.
