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
placement stages 249 s, tree 434 s, global route 637 s, detailed route 1,226 s (no violation),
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
