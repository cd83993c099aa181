R13: top fifth pass, split slice pins, gain-buffered merge and corrected slice views
===================================================================================

R13 rebuilds the top from synthesis with the flow of commit fb316d7 (every flop kept, FSM pass
off), against R12's slice. Its placement stages read the slice views written from R12's placed
slice with the views script of before fb316d7; its tree and global-route stages read the views
written from R12's global route with the corrected views script (``build/slice_prov``). The tree
and global-route stages were run by hand with the Makefile's command, because a make of them would
have written the early views again and placed the top a second time. The run stopped at the global
route: a detailed route takes about 95 minutes at the top, and there was no time left for it in the
session.

What changed
------------

- Slice supply pins: every landing of an M7 strap on a slice M6 strap is a pin, and the slice grid
  lands every 2.7 um per rail (R12). The top's grid over each slice follows.
- Response merge: the slew buffers of every net with more than 100 sinks are taken out before the
  tree and the net is buffered again by gain. On R11's placed top the path from
  ``g_slice[5].u_slice/rsp_port[1]`` to the merge gate took 415 ps instead of 631 ps.
- ``scan_en`` is free in the flow, so that its tree is repaired for slew at every stage and scan-in
  pins are repaired for hold.
- Slice views: no port load counted twice, a real clock slew at the slice's clock pin, input checks
  as tables of the input slew with the SDC's derates and a 320 ps slew limit, and an early
  clock-to-output arc for hold.
- Hold at the global route is repaired with 20 ps to spare (R11: 10 ps).

Tree stage
----------

The trunk target came to 752.3 ps (R11: 778 ps). The gain buffering took 616 slew buffers out of
109 trees and inserted 2,194 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R13
   * - after the tree, SS setup / SS hold / FF hold
     - not recorded
     - -358.9 / -101.4 / -56.9 ps
   * - hold endpoints, hold buffers
     - 10,716 buffers
     - 8,976 endpoints, 10,927 buffers
   * - after repair and legalization, SS setup / FF hold
     - -55.4 / -23.4 ps
     - -133.6 / -23.8 ps

No east merge register is among the 40 worst setup endpoints after the repair, where R11's worst
path ended. Every failing endpoint now lies on the fill path, which runs without a register from
the fill router into the slices::

    g_slice[0].u_slice/fill_valid (bcd_slice) 1154.27 1287.88 -133.61 (VIOLATED)
    u_fill_router.credit_free[7]_reg/D (SDFHx1_ASAP7_75t_L) 1657.86 1754.52 -96.66 (VIOLATED)

The slice's ``fill_valid`` check now counts the input slew (391 ps at the pin, behind a 115 ps
wire) and the derates. The old views read that path about 80 ps kinder than flat timing, which
had shown it since R10 (flat setup -93.1 ps at ``fill1_valid`` to ``credit_free[0]``).

Hold buffers of the tree stage by the pin that each chain ends at: 4,744 scan-in pins, 853 data
pins and 1,623 logic gates, in 6,205 chains. Scan-in pins are the large class. The chains are
stitched by location across clock gate groups, so that consecutive flops of a chain sit on
branches that arrive apart.

IR drop, estimated
------------------

The sign-off analysis was repeated with OpenROAD's IR analysis on the placed top, with the bumps as
sources, R10's instance powers where the names match, and 83.9 mW for each slice (R09's sign-off
power). On R10's routed top the same script gave sign-off's figures exactly (4.84% VDD at
``g_slice[3].u_slice`` (547.683, 261.427), 4.04% VSS).

.. list-table::
   :header-rows: 1

   * - rail
     - R10 (sign-off)
     - R13 placed (estimate)
   * - VDD
     - 4.84%, 30.5 mV at a slice pin
     - 0.30%, 1.92 mV at a top cell (230.175, 203.85)
   * - VSS
     - 4.04%, 25.5 mV at a slice pin
     - 0.35%, 2.21 mV at a top cell (636.741, 314.82)

The slices' current now enters at 4,202 landings each instead of at the centres of 43 pins.

Global route
------------

The stage took 74 minutes on eight threads, most of it in ``repair_design``, which fixed 2,218
slew misses with 3,935 buffers (R11: 1,199 misses). No slew miss is left in its report, the
clock gates' test enables among them. The feeds read 682.0 to 797.3 ps on the global route and
667 to 690 ps after the balance, which took 128 chain buffers out. No layer overflows.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R13
   * - after global route, SS setup / SS hold / FF hold
     - -138.7 / -31.0 / -34.8 ps
     - -151.1 / -12.9 / -24.6 ps
   * - after the slew repair, SS setup
     - not recorded
     - -127.6 ps (TNS -8,144 ps)
   * - after the balance and the repair, SS setup / SS hold / FF hold
     - -54.8 / - / -21.9 ps (FF hold TNS -86 ps)
     - -67.4 / +26.1 / +10.1 ps (setup TNS -2,198 ps)
   * - hold buffers at global route
     - 3,496
     - 10,864
   * - wire
     - not recorded
     - 1,366,091 um, no overflow

Hold now meets the 20 ps margin at SS and 10 ps at FF on the global route's estimate, at the cost
of 10,864 more buffers. Of the 21,791 hold buffers after the stage, in 9,331 chains, the chains end
at 7,478 scan-in pins, 878 data pins, 2,418 logic gates and 144 slice inputs. The scan-in pins,
which the flow did not repair before R13, are the class to remove at its cause, by stitching each
chain within a clock gate's group. Setup
fails at 50 endpoints, all on paths from the west ports' inputs through the spine without a
register::

    u_fill_router.credit_free[7]_reg/D (SDFHx1_ASAP7_75t_SL) 1591.67 1659.10  -67.43 (VIOLATED)
    miss0_addr[4]_reg/D (SDFHx1_ASAP7_75t_L) 1583.62 1636.68  -53.06 (VIOLATED)
    g_east[3].u_east.u_merge_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1484.26 1514.60  -30.34 (VIOLATED)

The fill path runs from ``fill1_valid`` through the credit logic into the slices' ``fill_valid``
within one cycle, after the port's 550 ps input budget. It can be closed by a register stage after
the fill port, which changes the architecture and needs a review, or by placing the credit logic at
the west edge; neither was tried in R13.

Not run in R13: detailed route, the ECO stage at the top (now a repair with a reroute of the
changed cells' nets, first used at the top in the next run), finish, sign-off, scan shift, flat
timing and the target checks.
