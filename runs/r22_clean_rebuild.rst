R22: both levels rebuilt from an empty build folder
===================================================

R22 builds both levels with ``make`` from an empty build folder, with the flow of commit a41e56d
(R21's flow, plus the top balance's placement estimate before its setup repair). The slice runs
from synthesis to GDS and views and is signed off again; the top runs from synthesis through the
tree stage on the routed slice's views and on into the global route.

Slice: the same design as R21
-----------------------------

Every stage of the slice repeated R21's figures. The tree stage read +10.8 / +17.4 / +9.6 ps (SS
setup / SS hold / FF hold) after legalization, R19's figures, and ``signoff run
signoff/bcd_slice.toml -j 4 --record`` gave SIGNOFF PASS with 28 checks and the 14 figures of
R21 unchanged (``runs/signoff.csv``)::

    SIGNOFF PASS bcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4801 wire_length_um=3.4439e+05 power_mw=84.181 period_ns=1
    setup_slack_ns=0.011174 hold_slack_ns=0.00313 timed_endpoints=19432 ...

The IR drop reads 0.328% (2.06 mV) on VDD and 0.325% (2.05 mV) on VSS, at the tag macros.

Stage times on this machine, four threads (twelve in the detailed route): synthesis 31 s,
placement stages 254 s, tree 434 s, global route 637 s, detailed route 1,226 s (no violation),
ECO 1,356 s, finish 54 s, GDS 9 s. The same stages took about twice as long in R21.

The checks that R21 did not run, on this slice:

- scan shift simulation (``tests/scan/run.sh`` on ``final.v``): 8 chains passed, 0 failed;
- target check on ``final.odb``: every item passes but ``ir_drop_sum``, which needs both levels'
  sign-off reports and fails while the top has none. Port registers from the mean arrival, SS /
  FF: request 23.6 / 20.4 ps, fill 7.9 / 11.7 ps, miss 21.7 / 17.6 ps, response 20.3 / 16.4 ps,
  control 10.4 / 7.0 ps (limit 50 ps); SLVT share 0.8%;
- views: mean ``clk_tex`` arrival at the registers 298.9 / 226.1 / 185.0 ps at SS / TT / FF
  (R19: 298.8 / 225.9 / 184.9 ps).

.. image:: img/bcd_slice_r22_routed.png
   :width: 600

The routed slice, wires only (KLayout, ``flow/scripts/layout_image.py``).

The power sources of the slice's IR run
---------------------------------------

The top's grid stage lists each M6 supply pin of the slice's abstract as one landing, and
``signoff/bcd_slice.sources.toml`` is the committed copy of that list. The copy held 4,202
points, written before commit fb316d7 set the slice's pins at every 2.7 um column, while the
abstract that R21 and R22 signed off has 4,261 (2,132 VDD, 2,129 VSS): R21's IR run and R22's
first one were fed at 59 points fewer than the top's landings. The copy is now written again from
this run's grid stage (``make power-sources``), and the slice's sign-off ran once more on it
(``signoff run signoff/bcd_slice.toml -j 6 --record``): SIGNOFF PASS, 28 checks, with the IR run
fed at 2,132 VDD and 2,129 VSS points and the same drop, 0.328% (2.06 mV) and 0.325% (2.05 mV), at
the tag macros, which lie away from the added points. The other figures are unchanged.

Top trial on views from the slice's global route
------------------------------------------------

While the slice was routed, the top ran from this run's placement through the tree stage and the
global route in a scratch folder, on views written from the slice's global route
(``build/slice_prov``), with the Makefile's commands. Tree stage 11 minutes, global route 64
minutes.

.. list-table::
   :header-rows: 1

   * - figure (SS setup / SS hold / FF hold)
     - R21 second trial (R19's views)
     - R22 trial (views from the slice's global route)
   * - tree stage, repaired and legalized
     - -115.4 / +6.4 / +3.2 ps
     - -99.1 / +2.9 / +6.4 ps
   * - after the first global route
     - -44.3 / -15.9 / -4.3 ps
     - -31.4 / -8.2 / -7.0 ps
   * - after design repair
     - not recorded
     - -32.6 / -10.7 / -7.3 ps (1,920 slew misses, 3,381 buffers on 1,789 nets)
   * - after the clock balance
     - -84.9 / +23.6 / -12.5 ps
     - -98.3 / -23.5 / -29.5 ps (feeds 687.7 to 836.1 ps, then 653.2 to 676.6 ps; 3 chain
       buffers added and 226 taken out)
   * - after the setup repair on the global route's estimate
     - stopped, ``EST-0104``
     - +10.2 ps at SS (160 endpoints; 100 cells resized, 6 buffers)
   * - after hold repair and the incremental route
     - not reached
     - -3.5 (TNS -13.8) / +16.0 / -8.4 ps (TNS -14.2); 1,929 + 27 hold buffers

With the placement estimate made before the global route's, the setup repair ran and reached its
margin; the balance no longer leaves the top tens of picoseconds short. The worst setup paths are
local, ``g_west[1].u_west.held_bypass_reg`` to ``held_seq[3]_reg`` (-3.5 ps); the far slices' miss
addresses, R20's worst (-47.5 ps), are no longer among them.

The tree stage's worst path ends at a slice's ``fill_valid`` (``u_fill_router.west_slice[5]_reg``
to ``g_slice[4].u_slice/fill_valid``): an AO21x2 drives 208 um of wire (38.7 fF) with 376 ps of
slew at the pin, which the slice's view turns into a 240 ps setup time. The tree stage has no
design repair, so the slews that its setup and hold repairs leave (669 ps at the worst scan input)
stand until the global route's ``repair_design``, which fixed 1,920.

Top: tree stage and global route on the routed slice's views
------------------------------------------------------------

The top ran by ``make gds-anatase_bcd`` on the views of the signed-off slice (``build/bcd_slice``).
Tree stage 658 s, global route 4,019 s, most of it in the design repair.

.. list-table::
   :header-rows: 1

   * - figure (SS setup / SS hold / FF hold)
     - R22 top
   * - after the tree
     - -308.1 / -104.1 / -51.1 ps
   * - tree stage, repaired and legalized
     - -126.4 / +4.6 / +5.1 ps
   * - after the first global route (resistance-aware)
     - -31.3 / -2.4 / -1.3 ps
   * - after design repair
     - -30.7 / -5.0 / -9.0 ps (1,913 slew misses; 3,387 buffers on 1,781 nets, 233 cells resized)
   * - after the clock balance
     - -113.2 / +9.7 / -15.1 ps (feeds 694.4 to 858.6 ps, then 659.9 to 682.6 ps against a
       target of 671.4 ps; 1 chain buffer added, 237 taken out)
   * - after the setup repair on the global route's estimate
     - -8.8 ps at SS, 17 endpoints (181 at the start; 155 cells resized, 10 buffers, 1 clone)
   * - after hold repair and the incremental route (stage result)
     - -10.8 (TNS -42.4) / +26.8 / +7.1 ps; 2,297 + 14 hold buffers

This is the first top global route since R10 with hold met at both corners and setup within
11 ps. The setup misses are 9 endpoints of the fill router's credit registers, all from the input
``fill0_valid``::

    g_arbiter[7].arb_addr[25]_reg/CLK (port budget reference)       727.3
    input external delay                                    550.0  1277.3
    fill0_valid (in) ... 8 cells                            305.2  1582.5
    u_fill_router.credit_free[3]_reg/CLK                           1621.6 (next edge)
    slack                                                           -10.8

The input's budget counts from a reference register that the tree clocks at 727.3 ps, while
the credit registers behind the west region's chain are clocked at 621.6 ps: 106 ps of the
period go to that difference.

Hold buffers of the whole top after the stage, by the pins that their chains reach: 6,656 buffers
in 3,567 chains, reaching 2,413 logic-gate inputs, 2,378 register data pins, 569 scan-in pins
and 68 slice inputs (R20 counted chains by their end, 6,577 in 3,623; the trial on the slice's
global-route views had 6,714 in 3,484). The slice's final database holds 4,220 hold buffers in
2,628 chains, reaching 1,742 logic-gate inputs, 378 register data pins, 882 scan-in pins and 230
SRAM inputs.

Top: detailed route and ECO
---------------------------

The detailed route ended with no violation in its fifth iteration (26,084, 5,310, 4,171, 256, 10,
0), with no antenna violation, 1,281,582 um of wire, in 5,263 s on 12 threads.

On the extraction that the ECO reads, the top reads -76.3 ps of SS setup (TNS -2,737.9 ps), 65 ps
below the global route's -10.8 ps, with hold at +3.2 ps at SS and -22.7 ps at FF (TNS -212.8).
The worst setup paths are R20's again: the far slices' miss addresses into the west miss
registers (``miss0_addr`` and ``miss1_addr``, down to -76.3 ps), the east merge gates' enables
(-72.6 ps at ``g_east[2]``), and the miss arbiter's FIFO::

    g_slice[3].u_slice/clk_tex                                    564.5
    g_slice[3].u_slice/miss_addr[3]   (21.2 fF, 143 ps slew)  500.6  1065.1
    place20761/Y  (BUFx2)                                      94.1  1159.2
    wire33616/Y   (BUFx6f)                                     40.4  1199.6
    place20760/Y  (BUFx2, 23.7 fF, 159 ps slew)                75.3  1274.9
    _39235_/Y     (AO222x2)                                   106.1  1381.0
    _39240_/Y     (OR3x1)                                      42.6  1423.6
    place16416/Y  (BUFx2)                                      61.6  1485.3
    place16415/Y  (BUFx2, 23.9 fF, 140 ps slew)                83.1  1568.4
    _39389_/Y     (AO21x1)                                     64.3  1632.8
    miss1_addr[3]_reg/CLK                                          1610.3 (next edge)
    slack                                                           -76.3

The repeaters on these nets are still the BUFx2 that the placement's design repair put in for
slew; the global route's estimate read them about 65 ps faster than the extraction does, so its
setup repair left them. The ECO's repair on the extraction reached +0.2 / +13.0 / +10.0 ps before
its route (126 setup endpoints; 140 cells resized, 12 buffers, 2 clones; 8 slew buffers and 1
repeater on a detoured net; 1 hold buffer): 202 changed cells, 115 of them new, whose 289 nets
were routed again.
