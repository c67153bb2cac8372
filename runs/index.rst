Runs
====

Each row is one run of the flow. Up to depth16-placement, timing is at SS in
``func`` mode with 5% derates, the uncertainty, the scan flops and the clock
gates, with ideal clocks and placement parasitics. Area is the core
utilization of the partition and the die of the top. DRC is the router's
count after detailed routing.

=========================== ======= ========== ========= =========== ======== ========= ====== ==================
record                      level   stage      WNS (ps)  TNS (ps)    hold     overflow  DRC    area
=========================== ======= ========== ========= =========== ======== ========= ====== ==================
trial-slice-placement       slice   placed     -4.7      -51.7       +13.9    0.099     none   54.2% of 148.5 x 116.1 um
flow-check                  slice   global     none      none        none     0.099     none   failed on supplies
trial-top-placement         top     placed     -234.9    -26229.5    +38.6    0.100     none   315.5 x 338.9 um
slice-size                  slice   synthesis  none      none        none     none      none   19,849 cells at depth 12
floorplan-check             top     placed     -235.0    -27758.6    +36.0    0.100     none   channels 12.01 um
top-placement-2             slice   placed     -2.1      -8.9        +14.0    0.099     none   54.3% of 148.0 x 116.1 um
top-placement-2             top     placed     -26.8     -236.4      +41.1    0.099     none   314.6 x 338.9 um
sdc-early                   slice   placed     none      none        none     none      none   early sign-off PARTIAL
sdc-early                   top     placed     none      none        none     none      none   early sign-off PARTIAL
depth16-placement           slice   placed     -5.8      -12.8       +13.7    none      none   54.6% of 155.1 x 116.1 um
depth16-placement           top     placed     -16.3     -36.7       +40.7    none      none   die as before
slice-first-route           slice   GDS        -24.1     -24.1       -15.0    0         0      57.6% of 156.9 x 116.1 um
top-first-tree              top     tree       -446.9    -25762.6    none     none      none   stopped in repair
slice-third-pass            slice   GDS        -35.1     -735.3      -1.6     none      0      57% (second pass, flow report)
slice-third-pass            slice   GDS        -14.0     -104.1      +0.7     none      0      51.6% of 173.7 x 116.1 um
top-tree-trials             top     tree       -210.8    -21488.1    +1.8     none      none   365.9 x 338.9 um
top-first-route             top     global     -4.2      -15924.7    +6.7     24560     none   365.9 x 338.9 um, flow figures; second build stopped in placement
top-first-route             top     global     -18.7     none        +7.3     23280     none   third build, flow figures; M7 blocked over the partitions
top-first-route             top     global     -31.3     none        +3.5     1661      none   fourth build, flow figures; M7 counted over the partitions
slice-eco                   slice   ECO route  -14.0     -92.8       +1.2     none      none   before figures only; stopped in detailed routing
slice-eco                   slice   GDS        +0.8      0           +4.1     none      0      second run, sign-off of the checks the ECO changes
top-first-route             top     global     -16.5     none        +10.0    0         none   fifth build, flow figures after global-route repair
top-first-signoff           top     GDS        -9.2      -10.7       -26.1    0         0      365.9 x 338.9 um; slice views without wires; flat -150.2 ps
top-first-signoff           top     GDS        -103.6    -950.5      -11.0    0         0      sixth build, views with wires; flat -161.2 ps, skew 82.3 ps
top-seventh-build           top     global     none      none        none     930       none   region closure probe on the seventh build's tree; GRT-0116
top-seventh-build           top     ECO route  -23.4     -51.2       -23.9    none      none   before figures only; stopped in detailed routing (DRT-1231)
top-seventh-build           top     GDS        -24.4     -56.2       -24.6    0         0      seventh build, before its ECO; flat -33.8 ps, skew 86.4 ps
top-eighth-build            top     GDS        -21.7     -138.2      -29.8    0         0      eighth build, before its ECO; 26 sign-off checks pass
top-eighth-build            top     ECO route  -21.5     -135.7      -29.9    none      808    ECO before figures; routing stopped (FLW-0074)
top-eighth-eco              top     route      none      none        none     none      706    router re-check of the flow's clean route, one iteration in a new process
top-eighth-eco              top     GDS        -12.7     -33.3       +0.2     none      0      first ECO run, fresh route; flat -31.4 ps, skew 79.6 ps
top-eighth-eco              top     GDS        -10.0     -26.0       -0.8     none      0      second ECO run, fresh route; flat -28.4 ps, skew 76.8 ps
top-eighth-eco              top     GDS        -8.6      -21.1       +0.9     none      0      third ECO run, incremental route kept; flat -26.3 ps, skew 77.0 ps
slice-make-eco              slice   GDS        +7.8      0           +3.5     none      0      make signoff's slice, ECO of bcca4ff; sign-off fails on 4 slew pins
slice-make-eco              slice   GDS        +7.4      0           +0.4     none      0      same route, ECO of 47884a2 (slew margin); SIGNOFF PASS, not recorded
top-ninth-build             top     GDS        -29.9     -144.5      -7.8     0         0      make signoff in a clean clone, RTL of abbbd43; flat -44.8 ps, skew 74.9 ps
slice-gating                slice   GDS        -22.0     -690.3      -0.7     none      0      reset-over-enable groups gated; SIGNOFF FAIL (slack, record); not taken
top-tenth-build             top     global     +0.2      0           -1.6     0         none   probe, RTL of 29d96e9 on the ninth slice views, flow figures; 50,114 cells
top-tenth-build             top     global     -109.1    -509.3      +5.4     0         none   first pass, HB delay cells in the tree's hold repair, one on a bus port net
top-tenth-build             top     global     +0.2      0           -2.7     0         none   the build, stock hold buffers, flow figures; 49,624 cells
top-tenth-build             top     global     +0.5      0           -2.4     0         none   trial from its placement: HB cells with the port nets kept out; 45,561 cells
top-tenth-build             top     global     +0.04     0           +9.6     0         none   trial at commit ca10f44 with pins 8 M7 pitches apart; port wires on M7
top-tenth-build             top     ECO route  -16.4     -140.9      -5.6     none      0      the build after its ECO, sign-off timing; final report stopped (PSM-0069), no GDS
top-eleventh-build          top     tree       none      none        none     none      none   first run stopped: ICGx5 swap over the enable inverter (DPL-0033)
top-eleventh-build          top     global     +0.1      0           +10.0    0         none   the build, flow figures; 2,555 tree hold cells; 45,553 cells
top-eleventh-build          top     GDS        -16.3     -101.9      -26.3    0         0      sign-off after the ECO, FAIL (clocks 92 ps at TT); IR 1.955%, DRC and LVS pass
top-eleventh-build          top     ECO route  -23.7     -834.4      -7.0     none      0      second ECO pass on the routed ECO database, ECO's figures; not taken
top-eleventh-build          top     global     +0.1      0           none     0         none   trial from its placement, cluster diameter 30 um; no leaf over 90 um
top-eleventh-build          slice   GDS        -1.9      -1.9        +6.3     none      0      make signoff at 88962c1, slice sign-off FAIL on slack alone; ECO hold margin 12 ps
twelfth-build               slice   GDS        +9.8      0           +0.3     none      0      make signoff at be7aa1f, SIGNOFF PASS, recorded; 30,112 cells
twelfth-build               top     global     -35.3     -144.6      +3.6     0         none   flow figures; 1,989 tree and 437 route hold cells; 46,159 cells
twelfth-build               top     GDS        -16.65    -51.2       +1.5     0         0      sign-off FAIL (slack, 2 slew pins at 331.7 ps), recorded; IR 1.954%
thirteenth-build            top     global     -11.1     -20.4       -2.8     0         none   trial from the twelfth's resized placement at bd62f0c, flow figures; 35 route hold cells
thirteenth-build            top     GDS        -17.1     -53.5       +1.5     none      0      slew pass alone on a copy of the twelfth's final database; 5 drivers, no pin over 320 ps
thirteenth-build            slice   GDS        +9.8      0           +0.3     none      0      make signoff at 08dda8e, SIGNOFF PASS, recorded; as the twelfth
thirteenth-build            top     global     -11.1     -20.4       -2.8     0         none   flow figures, as the trial; 46,254 cells
thirteenth-build            top     GDS        -1.62     -1.6        -0.99    0         0      sign-off FAIL on slack alone, recorded; data slew 315.5 ps, IR 1.954%; 40,371 placed cells
fourteenth-trials           top     ECO route  +4.0      0           +6.5     none      none   routed ECO pass on a copy of the thirteenth's first-pass ECO, one SS session; slew 315.4 ps
fourteenth-trials           top     global     -3.34     -3.34       none     0         none   top from synthesis at dc91818 with the thirteenth slice; 676 port nets on M7
fourteenth-trials           top     GDS        +4.82     0           +4.24    0         0      same run, sign-off FAIL on 3 slew pins at 338.9 ps (a delay cell); flat setup -11.0 ps
fourteenth-trials           top     ECO route  0.0       0           +0.9     none      none   first ECO pass at 3dd5381 from the same route, flow figures; 411 slice pin drivers stepped up
fifteenth-build             slice   GDS        +9.8      0           +0.3     none      0      make signoff at bd4b42a, SIGNOFF PASS, recorded; as the thirteenth
fifteenth-build             top     global     +0.05     0           none     0         none   flow figures at 14 threads; 418 route hold cells
fifteenth-build             top     GDS        +8.08     0           +3.62    0         0      sign-off FAIL on 1 slew pin at 385.6 ps (bus stage 2), recorded; IR 1.956%; flat setup -2.7 ps
fifteenth-build             top     ECO route  0.0       0           +4.3     none      0      third ECO pass by hand on a copy of its 5_route.odb, ECO's figures; 0 slew pins
=========================== ======= ========== ========= =========== ======== ========= ====== ==================

From slice-first-route on, timing is sign-off's (extracted, propagated
clocks, SS; hold the worst of SS and FF) for routed runs, and the flow's own
repair log for the top's tree.

The placed layouts of the last run:

.. image:: atc_slice_placed.png

.. image:: atc_top_placed.png

The routed top of fifteenth-build after its ECO:

.. image:: atc_top_routed.png

The routed slice of slice-first-route:

.. image:: atc_slice_routed.png
