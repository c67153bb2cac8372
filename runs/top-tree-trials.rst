Top tree trials
===============

Before the top was routed, its clock tree was built four times on one
placement in a scratch folder, to find why the first tree (top-first-tree)
stopped in repair. The placement is the top of commit 3e03cd2 on the third
slice's placed views. The tree runs took the third slice's views written from
its tree database (``4_cts.odb``) with placement parasitics, whose latency is
443.8 ps at SS, against 292.9 ps from the first routed slice. Figures are the
flow's own (placement estimate, both corners loaded), not sign-off's.

What the runs showed
--------------------

- The tree builder balances each root gate's branch against the slice's
  Liberty insertion delay (``max_clock_tree_path``, 536 ps), so it put 21
  delay buffers (650 ps) at the root of the top's register tree. That part
  is what the partition needs.
- The branch balance then put its buffers between each root gate and its
  partition. The gates stayed at about 240 ps while the top's registers sat
  at 1,030 ps, and the gate enables missed by 757 ps before repair.
- A root gate was an ICGx1 driving the partition's 25 fF clock pin.
- Repair swapped the tree buffers ahead of the root gates to SLVT, because
  the partitions' clock-to-output arcs start at their clock pins. That moved
  the partitions about 100 ps early after the balance.
- Hold repair stopped at the stock limit of buffers (RSZ-0060, 6,780 hold
  buffers), which ended the tree step with an error.

Changes
-------

- ``flow/clock_balance.tcl`` puts a partition's buffers ahead of its root
  gate.
- ``flow/cts_post.tcl`` makes each root gate an ICGx5 and keeps every cell of
  the tree (1,201 at the top) out of repair.
- The top's repair may use buffers for 40% of its instances, at the tree and
  at global route (``flow/grt_pre.tcl``).
- ``rtl/top/atc_walker_arbiter.sv`` registers the walk grant, so that a
  slice's ``miss_ready`` no longer waits for the other slices' ``miss_valid``
  across the die. The bench passes with it (1.998 translations a cycle, hit
  latency 12). The same change in the return arbiter made the hit latency 13
  cycles, over the limit, and was dropped.
- ``init_active`` takes the place of the synchronizer output in the root gate
  enables (commit 3e03cd2), and the flow mode stops timing the setup of
  ``scan_en`` and the scan inputs, whose trees to the early root and
  ``cfg_clk`` gates missed by 900 ps.

============================== ========= ============ ============= ==============
tree run                       WNS (ps)  TNS (ns)     worst         hold buffers
============================== ========= ============ ============= ==============
balance behind the root gates  -757      before repair root gate ENA none
balance ahead of the gates     -309      -28.0        root gate ENA 9,132
tree kept out of repair        -211      -21.5        ``miss_ready`` 9,625
============================== ========= ============ ============= ==============

What is left
------------

After the last trial, 230 endpoints miss. The worst are the partitions'
``miss_ready`` (-211 ps, fixed in the RTL since), the return handshake
(``tx_rsp_ready`` and ``rx_rsp_ready``, -150 to -77 ps) and the root gate
enables (-203 to -101 ps). The enable's worst path starts at a slice's
``busy`` register: 720 ps from the slice's clock pin to its ``busy`` pin at
the far (west) end of the slice's pin row, then 235 ps of top wire and logic
back to the gate beside the clock pin. Moving ``busy`` beside the clock pin
and taking the return grant off the slices' valids need a new slice and a
change of the return path, and are left for the next pass.
