Josselin-ATC integration notes
==============================

Josselin-ATC is handed to the chip as one hard block, ``atc_top``, which
contains four placed copies of the hardened partition ``atc_slice``. The chip
places and times ``atc_top`` only. The slice views are handed over as well, so
that the top can be rebuilt and its timing traced into the partitions. The
block runs ``clk`` at 1.1 GHz and ``cfg_clk`` at 200 MHz from one supply pair,
VDD and VSS, and is fed from bumps over its own area.

Unless a line names another build, the figures below come from the
thirteenth build, a recorded ``make signoff`` of both levels in a clean clone
at commit 08dda8e, with the RTL of commit be7aa1f (run record "Thirteenth
build: make signoff at 08dda8e"). That build is not signed off. The
fifteenth build (run record "Fifteenth build: make signoff at bd4b42a") has
the same floorplan, pins and outline and the RTL of commit bf0df42, which
mends two faults of the top (a stray fill one edge before its walk, and a
register access replayed after ``cfg_rst_n``). Its sign-off status is in the
open items at the end. No views have been written from it yet.

Outline and layers
------------------

========================= ===================================================
item                      value
========================= ===================================================
``atc_top`` outline       365.85 x 338.85 um
``atc_slice`` outline     175.824 x 118.26 um, placed NW (R0), NE (MY),
                          SW (MX) and SE (R180)
signal layers, top        M1 to M7
signal layers, partition  M1 to M6
power                     M8 and M9 mesh, M9 straps are the supply pins
========================= ===================================================

The block uses every layer from M1 to M9 over its area, so a chip wire can
cross it only through ports, as the DMA bus does.

Ports
-----

Every signal pin of ``atc_top`` is on the die edge. The ports are grouped by
interface, and each group keeps its side and layer. The spans below are those
of the floorplan. The chip must take exact pin positions from the LEF of the
build it integrates.

============================ ====== ===== ==== ======================= ===============
interface                    side   layer pins pitch                   budget in / out
============================ ====== ===== ==== ======================= ===============
requests ``tx_req_``         north  M7    98   0.512 um                360 / 360 ps
requests ``rx_req_``         north  M7    98   0.512 um                360 / 360 ps
responses ``tx_rsp_``        north  M7    81   0.512 um                360 ps out
responses ``rx_rsp_``        north  M7    81   0.512 um                360 ps out
walks ``miss_``              south  M7    66   0.512 um                450 / 450 ps
fills ``fill_``              south  M7    72   0.512 um                450 / 450 ps
register port ``cfg_``       south  M7    147  0.512 um                2.0 / 2.0 ns on ``cfg_clk``
clocks and resets            south  M7    4    0.512 um                see below
test                         south  M7    44   0.512 um                see below
DMA bus in ``dma_in_``       west   M4/M6 590  0.256 um per M4/M6 pair 450 ps in
DMA bus out ``dma_out_``     east   M4/M6 590  0.256 um per M4/M6 pair 450 ps out
============================ ====== ===== ==== ======================= ===============

- On the north and south edges the pins stand eight M7 tracks apart (0.512
  um). A pin is never placed under an M7 supply pair of the top's grid, which
  repeats every 10.8 um, so the pins on either side of a pair stand about 3
  um apart (3.072 um in most places).
- North: the transmit port lies west of the die's vertical centre line and
  the receive port east of it, each with its responses nearer the centre
  (``tx_req_`` x 54.4 to 119.4 um, ``tx_rsp_`` 110.1 to 163.9 um,
  ``rx_rsp_`` 200.9 to 254.7 um, ``rx_req_`` 246.4 to 311.4 um). Where the
  request and response rows of a port meet, they overlap by 8 to 9 um and
  their pins interleave, so that neighbouring pins there stand as little as
  0.128 um (two M7 tracks) apart. Builds after the thirteenth place each
  request row after its response row (``tx_req_`` 40.6 to 105.6 um,
  ``rx_req_`` 259.2 to 324.2 um), with no two north pins closer than
  0.512 um.
- South: the clocks and resets sit at the centre (x 181.9 to 183.4 um), the
  fills and walks east of them (``fill_`` 200.9 to 247.5 um, ``miss_`` 248.0
  to 291.5 um), and the register port and test pins west of them (``cfg_``
  66.1 to 163.9 um, test 38.4 to 65.6 um).
- The bus pins alternate between M4 and M6, one pin of each on every 0.256 um
  step, over 75.3 um (y 131.9 to 207.2 um) centred on the spine (the
  horizontal band between the two partition rows). The bus's two-cycle
  latency, and the cycles around ``rst_n`` in which ``dma_in_valid`` must be
  0, are given in the interface document (Josselin-ATC interface, section
  "DMA write-data bus").
- The north and south port wires run on M7 over the partitions, where no
  repeater can be placed, up to about 125 um to the first buffer at the
  spine's edge. The chip's wire to a pin must therefore be short. All 675
  port cells stand within 5 um of the spine edge, and one port wire leaves
  M7 (see the open items).

A budget is the share of the 909 ps cycle that the chip uses outside the pin.
The block is timed with that much input delay or output delay and 27 ps of
setup uncertainty, so an input with a 360 ps budget leaves 522 ps to the
block. The delays are counted from the mean clock arrival at the block's
registers, not from the clock pin (see "Clocks"). The block was timed with a
BUFx4 driving every input and with output loads of 5 fF (``tx_``, ``rx_`` and
``dma_out_``) and 10 fF (``miss_``, ``fill_``, ``cfg_`` and ``scan_out``). The
chip must not drive an input more weakly or load an output more heavily. The
block's data slew limit is 320 ps.

Field layouts, handshakes and ordering rules are those of the interface
document (Josselin-ATC interface, section "Ports").

Clocks
------

=========== ========= ======== ======== ========================================
clock       pin       func     shift    latency, pin to registers (SS / TT / FF)
=========== ========= ======== ======== ========================================
``clk``     south, M7 909 ps   10 ns    895 / 630 / 481 ps
``cfg_clk`` south, M7 5.0 ns   10 ns    238 / 174 / 139 ps
=========== ========= ======== ======== ========================================

- ``cfg_clk`` is asynchronous to ``clk`` and serves only the register port.
  The two meet only through two-flop synchronizers.
- The latencies are the mean arrival at the registers, from the top's
  sign-off run. The chip's registers that meet the block's ports must be
  clocked at the same time as the block's registers, so the block's clock
  pin must be reached this much earlier than they are. The block's Liberty
  view carries the latency for that timing.
- Each slice takes ``clk`` from a root clock gate in the top, beside the
  slice's clock pin. The slice's own latency, counted from its clock pin, is
  417.1 ps at SS, 296.5 ps at TT and 228.1 ps at FF, and the top's tree is
  balanced to it.
- The skew among the top's own registers is 59.5 ps at SS, and the flat skew
  over the top and all four slices is 65.9 ps (limit 100 ps). The slices'
  registers are clocked 9.9 ps before the top's on average, and the spread
  inside a slice is 48.3 ps.
- Uncertainty is 27 ps for setup and 8 ps for hold in both modes.

Resets
------

Each reset is asserted asynchronously, active low, and released through a
two-flop synchronizer in its own domain. Its pin is on the south edge beside
the clocks. Both are timed as inputs with half a period of budget.

============= ================ ==================================================
reset         minimum length   what it clears
============= ================ ==================================================
``rst_n``     4 ``clk`` cycles the ``clk`` domain: tables and cache (by a
                               256-cycle init after release), walks, requests and
                               responses in flight, counters and the gate
                               hold-off. A pending register access is answered
                               after init.
``cfg_rst_n`` 4 ``cfg_clk``    the register-port handshake. Tables, counters and
              cycles           a running invalidation keep their state.
============= ================ ==================================================

The walker must drop its outstanding walks when ``rst_n`` is asserted and send
no fill for them. The specification gives when the readies and ``cfg_ack``
fall and rise around a reset, what each reset alone does and the rules for the
first cycle after it (Josselin-ATC specification, section "Reset and
initialization").

Modes and test
--------------

========= =========== ============= ==========================================
mode      ``scan_en`` ``test_mode`` clocks and resets
========= =========== ============= ==========================================
``func``  0           0             ``clk`` 909 ps, ``cfg_clk`` 5 ns
``shift`` 1           1             both clocks 10 ns, both resets held high
========= =========== ============= ==========================================

In ``shift`` every clock gate passes the clock and the reset synchronizers are
bypassed, so the tester must hold ``rst_n`` and ``cfg_rst_n`` high. Every
scan port has half the 10 ns period as its budget. Scan is full, with SDFH
flops, and since an SDFH has only QN, every stage of a chain inverts.

====== =========== ============ ===============================================
chain  clock       flops        content
====== =========== ============ ===============================================
0-3    ``clk``     1,806-1,807  the top's own flops
4      ``cfg_clk`` 152          the register port's flops
5-20   ``clk``     1,503-1,504  slice s chain c on port 5 + 4s + c (1,501 or
                                1,502 flops), plus one register at each end
====== =========== ============ ===============================================

The chain lengths come from ``scan_chains.txt`` of both levels. The 21
chains hold 31,433 flops. A full shift takes 1,807 cycles, 18.1 us at 100
MHz. ``make scan-flush-top`` passed every chain, shifting 2,063 cycles.

Supplies and IR drop
--------------------

The block has one domain, VDD and VSS. The partition's grid has M1 and M2
rails, M5 straps every 2.7 um and M6 straps every 5.4 um, which are its
supply pins. The top adds its own M1, M2, M5 and M6 grid over the spine, M7
straps every 10.8 um that also land on the partitions' M6, and an M8 and M9
mesh (1.6 um straps every 12.5 um) whose M9 straps are the block's supply
pins.

The block expects flip-chip bumps at 50 um pitch over its whole area, VDD
and VSS alternating in both directions. The IR check placed 21 VDD and 21
VSS bumps, each a 16 um footprint on M9 with 18 feed points (nine on each of
the two M9 straps of its net under it), on a 50 um grid offset 2.26 um from
the die's centre line (``make top-bumps`` writes them from the grid). The
chip's bump map must match that pattern, or the drop must be checked again.

The limit is 3% of the supply per rail at 1.25 times full-load power, both
levels added, and is shared as 2.6% for the top and 0.4% for the partition.
Each level's sign-off runs at full load against 2.08% and 0.32%.

============ ============= ============== ================================
rail         top           slice          both levels x 1.25 (limit 3%)
============ ============= ============== ================================
VDD          1.954%        0.151%         2.631%
VSS          1.868%        0.159%         2.533%
============ ============= ============== ================================

The top's drop is 13.7 mV on VDD at 0.7 V, with 135.9 mW of full-load
power. The analysis starts from ideal supplies at the bump footprints, so the
drop in the package, the bumps and the chip's own redistribution is not in
these figures and is the chip's to budget. Of the block's 3%, 0.37% on VDD
and 0.47% on VSS are left unused.

``make ir-map`` lists each rail's worst instances and draws the top's VDD
drop map (``runs/atc_top_ir_vdd.png``) from the sign-off run's voltages. The
worst drop sits at the slices' supply pins (13.68 mV on VDD at ``u_slice3``,
13.08 mV on VSS at ``u_slice1``), then at the two endpoint-table SRAMs (10.7
and 10.4 mV) and the spine's east end.

Power
-----

Power is measured at TT on the flat final netlists of both levels with
extracted parasitics, from the activity of three testbench runs
(``+test=workload``, ``+test=quarter`` and ``+test=idle``) over the window
that each run reports. Full load is both ports saturated with 10% misses and
the bus valid every cycle. Quarter load is one request every fourth cycle on
each port and bus valid one cycle in four. Idle is clocks running, no
requests and bus valid low. ``make power-ratio`` judges the ratios and
``make power-breakdown`` splits the same runs by level and kind of cell.

========================== ========= ========= ======
design, mW                 full load quarter   idle
========================== ========= ========= ======
clock tree                 11.717    7.075     2.437
registers                  11.887    4.689     0.853
clock gates                0.510     0.299     0.037
combinational logic        19.544    5.741     0.531
hold buffers               1.837     0.670     0.210
bus stages                 3.061     0.803     0.004
standard cells             48.557    19.276    4.072
SRAMs                      34.117    10.605    2.578
========================== ========= ========= ======

========================== ========= ========= ======
standard cells, mW         full load quarter   idle
========================== ========= ========= ======
``atc_top`` own cells      27.214    10.322    3.950
four ``atc_slice``         21.343    8.954     0.122
========================== ========= ========= ======

Idle is 8.4% of full load (limit 15%) and quarter load 39.7% (limit 40%).
The limits hold for the whole block. At quarter load the slices alone reach
42.0%, and the top's idle clock tree (2.4 mW) is most of the idle figure.

The kinds are taken by name and cell: the clock tree is the buffers and
inverters that the tree builder and the balance step insert, hold buffers are
the repair's, and the bus stages are the 1,180 bus flops with their two clock
gates. The root gates and the SRAM wrappers' gates count as clock gates. The
SRAM figure is the fakeram Liberty's own.

The top's sign-off power run, which also feeds its IR check, gives 135.9 mW
at full load. It counts each slice as a macro with the 22.42 mW of the
slice's own run, and adds 6 mW to each 256x128 and 4 mW to each 256x64 table
SRAM for the access current that the Liberty leaves out (3.5 mW to each slice
SRAM in the slice's run), so 118.3 mW of it is in macros.

Views
-----

=================================== ================================================
view                                per level
=================================== ================================================
database and layout                 ``.odb``, ``.gds``
netlist                             Verilog, the final layout's
parasitics                          SPEF at SS, TT and FF from the sign-off run
constraints                         SDC for ``func`` and ``shift``, as the sign-off
                                    run wrote them, with the budgets resolved
abstract                            LEF
timing                              Liberty at slow (SS, 0.63 V, 100 C), typical and
                                    fast (FF, 0.77 V, 0 C), one corner a view
slice clock latency                 ``atc_slice_latency_{slow,typical,fast}.txt``
reports                             IR drop of each level and rail, power ratio,
                                    power breakdown, IR sum
=================================== ================================================

``make handoff`` collects them in ``build/handoff`` and lists every file with
the make target that wrote it, its checksum and the commit in
``MANIFEST.txt``. Some views are estimates or need care:

- The fakeram SRAMs have a typical-only Liberty view, which every corner
  uses with 10% derate on the macros. Timing through the SRAMs in every
  Liberty view of both levels, and SRAM power and current, are estimates.
- The kit has one extraction corner, so the three SPEF files of a level are
  the same.
- The SDC files are those of the SS analysis. Each budget is counted from
  the clock pin of one register near the mean arrival (``-reference_pin``),
  and the sign-off run picks another register at FF, which shifts the
  budgets by the two registers' difference in arrival.
- The Liberty views are written with the flow's constraints, which are
  neither ``func`` nor ``shift`` and keep the scan arcs.
- The top's abstract takes about 2 h 20 min a corner, most of it in the
  derated check arcs, so the three corners are best run side by side.

Open items
----------

The design does not pass sign-off. The fifteenth build, the last, built
both levels and ran both sign-offs and every own check without a hand step.
The slice passes sign-off there. The top's sign-off ends ``SIGNOFF FAIL`` on
``electrical`` alone, and the other 28 checks that apply pass, setup
(+8.08 ps at SS) and hold (+3.62 ps at FF) in both modes, clock slew, DRC,
LVS and IR drop (1.956% for the top's share) among them. Each miss stands
in ``signoff/pending`` with its figure:

- ``atc_top:electrical``: data slew 385.6 ps at SS on one pin (limit
  320 ps), the data input of a bus stage 2 register, driven by a small
  buffer over the bus's middle segment.
- ``flat-timing``: across both levels at SS in ``func``, setup -2.7 ps on one
  endpoint, from the lookup arbiter into ``u_slice0``. Hold passes.

Quarter load passes at 39.8% of full load, only 0.2 points under its limit
of 40%. Every north and south port wire runs on M7 over the partitions.

``make handoff`` has been run on the thirteenth build, with all three
Liberty views of both levels, and ``make handoff-readback`` passed: the
top's LEF read into OpenROAD as 365.850 x 338.850 um with 1,873 pins, each
Liberty view into OpenSTA with 1,873 pins and 2,787 timing arc sets, and the
GDS into KLayout. Its manifest names commit 08dda8e with local changes, the
figures that the recorded sign-off run had written into ``runs/``. That
hand-off is of a design that is not signed off, and of the RTL before the
two fixes.

IR drop was analysed at full load only, the load that its limit is scaled
from. No IR report exists for idle or quarter load.
