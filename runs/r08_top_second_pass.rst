R08: top second pass, with the slice trunk
==========================================

The frozen RTL (commit 112781e) was built with ``make`` from an empty ``build/``. The placement
stages read the slice's placement views (``build/slice_early``); the stages from the clock tree on
read ``build/slice_prov``, written from the slice's global route of R07 (``SLICE_VIEW_DIR``), so
that the top could start its tree an hour before the slice was routed. Its mean register arrival
at SS was 251.6 ps there and 250.3 ps in the routed slice's views.

Placement
---------

Placement met setup with ideal clocks (+10.3 ps at ``fill1_ready`` after repair, 138,312 um2 with
the slices, 67%).

Clock tree
----------

The register tree was built as before, and the slices' clock pins were hung on a trunk of their own
(``flow/anatase_bcd/clock_trunk.tcl``). A first trial with a buffer chain from the port showed its
stages at 36 to 50 ps each at SS::

    clkbuf_trunk_2         BUFx12_ASAP7_75t_L x 171.0  A 136.5 slew 43.2  Y 173.1 slew 23.5
    clkbuf_trunk_3         BUFx12_ASAP7_75t_L x 244.0  A 182.8 slew 38.7  Y 219.4 slew 26.0
    ...
    slice 3 clk: 453.0 slew 80.3

so the east columns reached their slices 450 ps after the port, while their targets (the mean of the
top's registers within 75 um, about 550 ps, less the slice's insertion) lay near 230 ps. The
register tree is therefore delayed as a whole by a chain at the port, and the early columns by a
chain ahead of their column buffer. The target uses the mean arrival at the slice's registers, which
the slice's views now write beside the model (251.6 ps), not the latest register (319.2 ps). A
delay buffer that drove the slices' pins directly gave them 146 ps of slew; the chains now sit ahead
of the column buffer, and each slice pin has a tap of its own two microns from it. The stage
reported::

    slice column at 91 um: arrival 472.7 ps, top registers' mean 716.4 ps, target 464.8 ps
    slice column at 244 um: arrival 469.2 ps, top registers' mean 728.5 ps, target 476.9 ps
    slice column at 396 um: arrival 464.9 ps, top registers' mean 717.5 ps, target 465.9 ps
    slice column at 548 um: arrival 473.4 ps, top registers' mean 730.8 ps, target 479.2 ps
    slice trunk: 8 trunk buffers, 6 root delay buffers, 25 column delay buffers

With the slices on the trunk, the first tree stage's worst setup path was the texture reset into
its synchronizer, a path that the SDC bounds to 1 ns from the port::

    Startpoint: rst_tex_n (input port clocked by clk_tex)
    Endpoint: u_tex_reset_sync.u_sync.first_stage_reg
      725.53 ^ clkbuf_leaf_15_clk_tex/Y (BUFx12_ASAP7_75t_L)
     300.00 1124.47 ^ input external delay
    ...
    -262.3   slack (VIOLATED)

Its input delay counted from the register nearest the mean arrival, so it began 775 ps after the
edge on the built tree. Both reset ports now count their outside delay from the clock edge at the
port, and the top was rebuilt from its floorplan with that SDC; the path then met with 204 ps to
spare. In the rebuilt run the tree stage inserted 9,085 hold buffers and read::

    slack after legalization
      ss setup wns   -29.7 tns    -482.4  hold wns    10.0 tns       0.0
      ff setup wns   114.8 tns       0.0  hold wns   -17.1 tns     -32.8

Global route
------------

Global routing on M2 to M7 ended without overflow (M2 33%, M3 19%, M4 30%, M5 9%, M6 16%, M7 0.4%)
and read -173.1 ps of setup at SS and -92.6 ps of hold at FF. Setup repair reached -68.3 ps
(TNS -21,740 ps). The hold repair on the routing estimate then ran 45 minutes without ending its
first pass over 2,884 endpoints, and was stopped; the top now leaves hold to the ECO stage, which
repairs on the extraction, and the stage was run again without it.

Most of the remaining setup misses are response paths from a slice's ``rsp_valid`` to the texel
registers at the east edge. The slice's arc takes 425 ps, and the response merge behind it 17 cells
and 785 ps, against about 700 ps left in the cycle::

      553.2 ^ g_slice[3].u_slice/clk_tex (bcd_slice)
      978.2 v g_slice[3].u_slice/rsp_valid (bcd_slice)
      ...
     1762.9 v txl1_data[99]_reg/D (SDFHx1_ASAP7_75t_L)
     -68.3   slack (VIOLATED)

The others are scan inputs of the counters, which the functional mode times at 1 GHz where a chain
hop is long. Closing the response paths needs the merge's select registered or split, an RTL
change that this pass did not make.

Detailed route
--------------

The router took 33 minutes for its first pass and about 22 minutes for each of the next two, on
eight threads::

    Number of violations = 18490.
    Number of violations = 3454.
    Number of violations = 2721.
    Number of violations = 96.
    Number of violations = 10.
    Number of violations = 10.
    Number of violations = 0.

It reached no violation in its seventh pass, after 2 hours 2 minutes (stage 7,553 s), with 1,192 mm
of wire and no antenna violation. Most of the first pass's markers were end-of-line keep-outs and
shorts on M2 and M3 in the spine, where 9,085 hold buffers of the tree stage stand.

ECO and finish
--------------

Extracted, the routed top read::

    slack routed, extracted
      ss setup wns  -128.8 tns  -59172.1  hold wns   -35.6 tns    -399.2
      ff setup wns    94.3 tns       0.0  hold wns   -70.4 tns   -2116.8

The ECO's repair (slew and capacitance, then hold) changed 1,622 cells and removed the wires of
1,631 nets. Its reroute then walked the whole top again: after 12 minutes 40% of the router's first
pass was done, with 2,021 violations, as slow as the main route. It was stopped, and the top's ECO
stage now passes the routed database through unrepaired; confining the reroute to the changed nets
is open. The finish stage placed fill, wrote the database, DEF and netlists, and read its own
extraction (``slack after detailed route, extracted``: setup -128.8 ps at SS, hold -70.4 ps at FF).
The GDS step found the early slice abstracts equal to the routed slice's in size and pins, with
other obstructions, and merged the routed slice's GDS eight times (157 MB).

.. image:: img/anatase_bcd_routed.png
   :width: 100%

The top's scan shift simulation (``tests/scan/run.sh`` on the top's and the slice's ``final.v``)
passed all 72 chains: the 64 slice chains through the top and the top's own 8.

Sign-off
--------

``signoff run signoff/anatase_bcd.toml -j 8 --record`` ran every check on this GDS (patience 3)::

    SIGNOFF FAIL anatase_bcd (not signed off): 20 passed; failed: gatesim, structure, macros, ir,
    lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults,
    record

It took 66 minutes, most of it in the DRC deck (423 of the die's 2,112 windows). ``levels`` is open
because the slice's own run is OPEN; ``record`` wrote the top's 15 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup at SS
     - -119.8 ps, ``g_slice[3].u_slice/rsp_valid`` to ``txl3_data[35]_reg/D``; 1,088 of 17,187
       endpoints miss
   * - hold at SS / TT / FF
     - -30.1 / -55.4 / -70.4 ps, ``count_word[2]_reg/QN`` to ``conflict_count[2]_reg/SI``; 15 / 28 /
       267 endpoints
   * - clocks
     - port registers up to 191.2 ps from the mean at SS (128 of 1,795 over 50 ps); clock slew 78.1
       ps at TT on 3 texel registers (limit 60)
   * - electrical
     - 62 pins over 320 ps at SS, worst 387 ps at an output buffer
   * - gatesim
     - every test of the synthesized and of the final netlist stops at 1.0 ns on the miss table's
       fill assertion inside slice 2
   * - lvs
     - 3 shorts from top nets into slices 4, 5 and 7
   * - macros
     - the slice's LEF differs from the one the top was made with in its obstructions (10 layers)
   * - ir
     - VDD 4.84% (30.5 mV at slice 3), VSS 21.4% (135 mV at the spine's south edge); limit 1.5%
   * - structure
     - 64 constant outputs and 37 unread inputs not listed under ``[[allow]]``
   * - drc
     - pass on 423 of 2,112 windows
   * - routing, rtl, equiv, crossings, bench, coverage, mutants, power, grid, sdc, constrained,
       exceptions, placement, size, corners, parasitics
     - pass

Every miss stands in ``signoff/pending`` with its figure. The gate simulation's stop is not
diagnosed; the likely cause, not verified, is that no flop of the netlist has an asynchronous reset
(the only scan flop has none), so the top's reset tree asserts only on clock edges and the slices
run unreset for their first cycles. The shorts lie where the early slice abstract left M1 to M6 open
along the slice's edge; the abstract should block the slice's whole outline from its first view.

Own checks
----------

- Scan shift (``tests/scan/run.sh``): 72 chains passed on the routed top with the routed slices.
- Flat timing (``make flat-timing``, both netlists with the sign-off run's parasitics): in the functional mode setup -204.5 ps at SS and
  -61.0 ps at FF, hold -30.1 ps at SS and -70.4 ps at FF; in the shift mode setup +205.1 and +225.5
  ps, hold +7.5 ps at SS and -21.0 ps at FF. Flat setup at SS lies 85 ps below the top's own figure
  on the slice views, which this pass did not trace.
- IR sum: the slice's 1.91% (VDD) and 1.16% (VSS) with the top's 4.84% and 21.4% make 6.75% and
  22.6% against 2%, so ``scripts/check_targets.tcl`` fails it.

Targets on the global route
---------------------------

``scripts/check_targets.tcl`` on ``global_route.odb``: aspect ratio 1.94, channels 9.98 to 10.03
um, slice orientations and ``clk_tex`` inside the spine pass; SLVT is 2.4% of the top's cells and
0.7% overall. Port registers of the request (22.9 ps) and miss (24.6 ps) groups lie within 50 ps of
the clock mean at SS (727.5 ps); the fill group spreads to 182.3 ps at SS and 150.8 ps at FF and the
texel group (690.4 to 860.0 ps) to 132.5 ps, so the top's tree does not yet balance its port
registers as one group.
