.. ============================================================================
.. top_route_02.rst  Top clock tree by zones, global and detailed route
.. ============================================================================

=================================================
Run T4: top clock tree by zones and detailed route
=================================================

1 Diagnosis of run T3
=====================

The slices of run T3 met the top's registers on average, but not one by
one. At the tree stage their clock pins read from 161 to 600 ps, since the
far slices sat behind the long-wire buffers of one shared branch. A first
fix gave each slice a driver and delay buffers of its own. At the tree
stage the slices then agreed within 30 ps, but global route moved them
apart again, and the register tree had the larger fault. Its branches ran
straight across the slices, for example from 180.4, 129.3 um to 351.5, 68.0
um over slice 3, where a slice stops M1 to M6 and only M7 runs, north to
south. Global route detoured them through the band and the corridors, and
the latencies rose by up to 280 ps against the tree stage's estimate::

    gen_node[3] registers   tree stage 874 to 1224 ps   global route 901 to 1502 ps
    gen_slice[3] clock pin  tree stage 546 ps           global route 766 ps

The worst setup path at global route then ran from a free register of the
last merge node (1502 ps) to a clock gate of the same node (692 ps), at
-270.5 ps, with -221.0 ps of hold.

Two further faults came from the repair steps. Setup repair ran with the
reset bypass released, so ``ctrl_rst_n`` reached ``axi_wready`` through the
bypass multiplexer at -359.9 ps, a path that no mode times. And the scan
outputs had no port buffer, so an AND gate beside the chain's last flop
drove 624 ps of wire to ``scan_out[35]``.

2 Changes
=========

- The top's sinks are split into zones: the band near each of the three
  corridors, and each corridor south and north of the band. Each zone gets
  a root buffer, fed by a spine buffer of its corridor in the band, and the
  tree builder grows a tree from each zone root (``flow/scripts/cts.tcl``).
- Each slice gets a driver of its own at its clock pin, fed by the spine
  buffer of its corridor.
- Zones and slices are delayed to the latest of them, with the target read
  once. The first version read it again each round, and the target climbed
  by 320 ps in twelve rounds as legalised delay buffers overshot.
- The reset bypass stays off for setup repair in the tree and global-route
  stages.
- Each scan output gets a BUFx4 at its port (``flow/scripts/scan_stitch.tcl``).
- Global-route repair runs at the top: ``repair_design`` and setup repair.
  Hold repair on global-route parasitics had not ended after 36 minutes on
  1,629 endpoints and was stopped, so the top keeps the hold repair of the
  tree stage.
- The top's detailed router stops after 30 passes.

Other settings of the tree builder were tried with the first fix, on
copies of the scan database, and judged at global route without repair:
buffers every 100 um with clusters of at most 60 um, the same with level
balancing, and 80 um with clusters of 16 sinks and 40 um and obstruction
awareness. They read -207.5 to -211.3 ps setup (TNS -1,682 to -15,225 ps)
and -120.8 to -205.6 ps hold. The zone tree read -264.6 ps setup, TNS
-1,250 ps and -25.2 ps hold on the same basis, its worst paths being the two
counter endpoints below, so the zones were kept.

3 Results
=========

Clock tree stage::

    round 0: mean clock of zones and blocks 792.7 to 1016.3 ps
    round 2: mean clock of zones and blocks 1003.2 to 1032.7 ps
    zones and blocks balanced with 36 delay buffers
    mean latency of core_clk less ctrl_clk: 14.6 ps

Hold repair added 4,952 buffers, against 7,467 in T3. The stage ended at
-107.1 ps setup (TNS -119.3 ps) and +4.2 ps hold, with the worst path from
``egress_ready`` to the port clock gate of ``u_egress_output``.

Global route with the 10% layer reserve had no overflow (M3 21.6%, M5
15.5%, M2 13.2% used, 826,631 um of wire). Before repair it read -260.1 ps
setup and -31.9 ps hold. Repair added 106 buffers for slew and resized 31
cells, and the stage ended at::

    worst slack max -88.5
    worst slack min -59.5
    tns max -105.6

Two endpoints miss setup, ``u_event_counters/error_flags[0]_reg`` and
``u_event_counters/started_reg``, which the ingress dealer reaches across
the band and down the west column. The worst hold path runs from
``axi_araddr[3]`` to ``u_control_regs/read_address[1]_reg``. T3 read
-268.3 ps setup (TNS -109,190 ps) and -192.8 ps hold at the same stage.

The congestion map is ``pictures/bcenc_top_congestion_02.png``. The south
end of the west column, which holds the egress, the registers and the
counters, is the most crowded region, as in T3.

4 Detailed route and GDS
========================

Detailed route ran from this global route on fourteen threads and stopped
after two passes, as ``flow/scripts/route.tcl`` now asks: 27,689 violations
after the first pass (17 min 28 s), 9,473 after the second (24 min 37 s),
and 759,788 um of wire. A first attempt with a bound of three passes was
stopped during its second pass to leave time for the sign-off run. The
stage took 2,593 s with a peak of 21.6 GB. By region, the router's report
places the violations as follows::

    west column below y = 100 um    6,133
    band, x 180 to 350 um           1,766
    band, x below 180 um              987
    west column above y = 100 um      512
    band east of x = 350 um            47
    corridors                          28

Nearly two thirds lie in the south end of the west column, 20 um wide,
which holds the egress stage, the registers, the event counters, the AXI4-Lite
and egress pins and their hold buffers. Most are end-of-line keep-out,
short and spacing markers on M2 to M4. That corner needs more room in the
floorplan before the router can finish.

The final stage extracted the routed top with the platform's rules and
streamed its GDS with the slices' GDS of run S2. Eleven nets of the zone
tree shared their names with their buffers, which Verilog readers reject,
so the final stage now renames such nets before it writes the netlist. On that extraction the
flow reads::

    worst slack max -148.4
    worst slack min -55.5
    tns max -3302.1

The worst setup endpoints are in ``u_event_counters``, the last merge node
``gen_node[0]`` and ``u_egress_output``, all in the same crowded corner.
The routed layout is ``pictures/bcenc_top_route.png``.

5 Sign-off and own checks
=========================

The sign-off command judged the routed top in every check (run SO3). Its
misses, each also in ``signoff/pending``::

    structure    36 unread AXI4-Lite inputs, 2 constant response bits
    electrical   256 pins over the 0.32 ns slew limit at SS, 34 ports without a buffer
    slack        setup -148.4 ps at SS (98 endpoints), hold -41.0 ps at FF (617) in func,
                 hold -210.9 ps at SS in shift
    constrained  the slices' 32 scan outputs in shift mode
    clocks       port registers 64.1 ps from the mean against 47.2 ps,
                 clock-pin slew 189.9 ps at TT against 60 ps
    ir           5.65% on VDD and 5.91% on VSS against 2.5%
    routing      cut shorts, cut spacing and metal spacing from the router's markers
    drc          13 of 16 deck items on 626 sampled windows, at the router's markers
    lvs          294 shorts
    levels       the slice's run SO2 read as failed; after SO5 it reads open

The run passed 18 checks, took about 54 minutes with eight jobs (the DRC deck
alone 3,165 s), and read 399.6 mW for the workload. The unread inputs and
constant outputs are the byte offset, the unused
write data and strobes, and the low response bits, which the register map
defines. They are now listed under ``[[allow]]`` with their reasons, and
the structure check passes with them (run SO4). The scan outputs of the
slices have no arc in the slice views, which are written with scan_enable
held at 0. The IR drop is worst in the east column, under slices 6 and 7.

The own checks on the routed netlists: the scan flush passes on all 36
chains (run SF2), the four-state reset run passes (X2), and the layout
figures pass (M3). Flat timing of the top with the routed slices fails
(FT1) with the same setup miss as sign-off and larger hold misses. The
worst hold path in shift mode runs from ``scan_in[32]`` to the first flop
of the ``ctrl_clk`` chain (``u_control_regs/axi_rdata[17]_reg``), and in
func mode into the entries of the last merge node ``gen_node[0]``.
