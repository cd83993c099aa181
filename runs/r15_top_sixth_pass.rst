R15: top sixth pass, chains by clock gate group, to global route
=================================================================

R15 rebuilds the top from synthesis with the flow of commit f1a35e7, on a new machine whose build
folder started empty. Its placement stages read the views written from R14's placed slice
(``build/slice_early``), and its tree and global-route stages the views from R14's global route
(``make global_route-anatase_bcd SLICE_VIEW_DIR=build/slice_prov``). It stops at the global route,
where this flow judges a top run; no detailed route followed.

What changed
------------

- Scan chains visit each clock gate's flops in one run (``flow/scripts/stitch.tcl``). Flops that no
  gate clocks are walked by location as before. Chain wire from port to port: 41,203 um.
- Otherwise the flow of R13: one trunk from the clock port for slices and regions, each feed
  delayed by a BUFx4 chain of its own, and hold repaired with a 20 ps margin at the global route.

Tree stage
----------

Stage time 1,435 s. The trunk target came to 782.3 ps at SS (R13: 752.3 ps), with 430 chain
buffers; the regions' registers and the slices' mean registers then sat at 768.7 to 795.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R15
   * - after the tree, SS setup / SS hold / FF hold
     - -358.9 / -101.4 / -56.9 ps
     - -286.2 / -88.9 / -48.4 ps
   * - after repair and legalization, SS setup / SS hold / FF hold
     - -133.6 / - / -23.8 ps
     - -55.9 / +5.9 / +5.1 ps
   * - hold buffers, in chains
     - 10,927 in 6,205
     - 5,240 in 2,910
   * - chains ending at scan-in pins / data pins / logic gates
     - 4,744 / 853 / 1,623
     - 690 / 890 / 1,418

Grouping the chains by clock gate took the scan-in class from 4,744 chains to 690 at this stage.

Global route
------------

Stage time 5,532 s, most of it in ``repair_design`` (2,098 slew misses, 3,724 buffers). No layer
overflows; the busiest layer is M2 at 36% of its resource, and M7 carries 0.4%. Wire 1,386,131
um.

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R15
   * - after global route, SS setup / SS hold / FF hold
     - -151.1 / -12.9 / -24.6 ps
     - -130.0 / +10.2 / -7.2 ps
   * - after the clock balance
     - not recorded
     - -105.0 / -14.3 / -19.8 ps (feeds 726.2 to 768.4 ps)
   * - final, SS setup / SS hold / FF hold
     - -67.4 / +26.1 / +10.1 ps
     - -56.9 (TNS -2,374) / +27.1 / -7.7 ps (TNS -10.1)
   * - hold buffers after the stage, in chains
     - 21,791 in 9,331
     - 13,798 in 9,777
   * - chains ending at scan-in pins / data pins / logic gates / slice inputs
     - 7,478 / 878 / 2,418 / 144
     - 6,954 / 911 / 2,126 / 224
   * - slew misses left
     - none
     - 2, at ``g_slice[0].u_slice/fill_entry[0]`` (396 ps) and ``g_slice[4]`` (347 ps)

Hold buffers by class come from ``scripts/hold_classes.tcl`` on each stage's database.

The global route's hold repair (20 ps margin) added 8,558 buffers, and 6,264 of the new chains
end at scan-in pins: the scan-in class that the grouping removed at the tree stage comes back on
the routed clock, where a hop between two leaves of one gate's tree has less than 20 ps of hold
slack. The chain order now follows the gate; it does not yet follow the leaf buffers, which the
tree stage chooses after the chains are stitched.

Setup paths
-----------

The worst setup paths are cross-level, from the far slices' miss addresses to the west miss
registers::

    g_slice[3].u_slice/miss_addr[20] (bcd_slice)      475.1 1043.6   clock pin at 568.5 ps
    miss1_addr[20]_reg/D (SDFHx1_ASAP7_75t_L)        1631.9 1688.8  -56.9 (VIOLATED)

The slice's clock-to-output arc is 475 ps (its own tree, about 290 ps, and its output path), the
wire from the east column to the west edge takes about 300 ps through three placement buffers,
and the capture register's clock comes through a chain of 20 BUFx4 with no clock path in common
with the slice's. The next classes are the east merge gates' enables (-56.5 ps) and the miss
arbiter's FIFO entries (-37.0 ps).

Port paths
----------

An input's budget counts from the register that ``at_mean_arrival`` picks, and OpenSTA gives no
clock reconvergence credit between that reference and the capture register. On R15's tree stage
the fill port's path to ``u_fill_router.credit_free[2]_reg`` read::

    g_arbiter[6].g_pair_b.u_spine_request.out_addr[32]_reg/CLK   845.3 (reference, late)
    u_fill_router.credit_free[2]_reg/CLK                         749.4 (capture, early)
    clock reconvergence pessimism                                  0.0

About 80 of those 96 ps are the 5% derates on the two registers' whole clock paths, whatever the
tree's shape; the rest is skew. A port path therefore loses about a tenth of the top's insertion
delay, and only a shorter insertion, or less logic between the port and its register, gives it
back.

A second tree: a register tree from the port
--------------------------------------------

A second tree stage and global route were run from R15's placement with a changed tree, by the
Makefile's commands in a scratch folder. The regions left the slice trunk for a tree of their own:
from the port along the spine to the regions' centre, then two equal branches to four leaves at
the quarter points, each region's stop fed from its nearest leaf, and the delay that every register
feed lacked placed once at that tree's root, where all the top's registers would share it. The
slice trunk kept only the slices' stops. The aim was a longer clock path in common between any two
top registers.

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - register tree
   * - chain buffers, trunk target
     - 430, 782.3 ps
     - 136 (no shared delay: the latest feed was a region), 749.3 ps
   * - tree stage after legalization, SS setup (TNS) / SS hold / FF hold
     - -55.9 (-825) / +5.9 / +5.1 ps
     - -49.4 (-1,377) / +9.8 / +8.3 ps
   * - hold buffers at the tree stage
     - 5,240 in 2,910 chains (690 at scan-in pins)
     - 3,644 in 2,464 chains (628 at scan-in pins)
   * - global route, after design repair, SS setup (TNS)
     - -85.4 (-6,668) ps
     - -85.0 (-10,680) ps
   * - global route, after the clock balance, SS setup (TNS) / SS hold / FF hold
     - -105.0 (-11,535) / -14.3 / -19.8 ps
     - -132.7 (-12,170) / -56.8 / -39.7 ps

The register tree needed a third fewer hold buffers at the tree stage, but on the global route it
read worse setup and hold than R15. Its setup repair after the balance then stopped in the router
(``GRT-0013``, a net missing from the router's structures), and the variant was not run again. The region feeds
arrived at 545.6 to 749.3 ps before any chain, set mostly by the depth of the regions' own trees
(the two regions of about 1,100 sinks were the latest), so no delay was left to share. In R15 the
slices and the regions hang on one trunk and share its buffers up to their stops, while in the
register tree a slice and a top register share only the clock port: the cross-level paths, which
are most of the failing endpoints, lost that common path. The flow keeps R15's trunk.

.. image:: img/anatase_bcd_r15_congestion.png
   :alt: R15's global-route wire demand by tile
