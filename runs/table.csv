run,netlist_cells,stage_reached,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,record
flow01,71850,groute (failed),-240.5,-260969,10.0,21,,30546,flow01_notch_congestion.rst
flow02,69232,groute,-399.0,-485178,10.0,0,,31003,flow01_notch_congestion.rst
flow03,74003,route,-255.9,-266610,2.0,0,593,31687,flow03_notch_pins.rst
flow04,60029,final,-20.4,-22.2,1.9,0,0,29677,flow04_first_route.rst
flow05,59938,final (all views),-35.4,-1139,4.7,0,0,29581,flow05_patch_pins_and_slices.rst
flow06,59584,final (all views),-2.2,-6.2,8.3,0,0,29870,flow06_sram_clocks.rst
flow07,59584,final (all views),1.6,0,8.1,0,0,29752,flow06_sram_clocks.rst
flow08,59584,final (all views),1.1,0,8.5,0,0,29640,flow08_signoff_slack.rst
flow09,59584,final (all views),-0.1,-0.1,7.6,0,0,29930,flow08_signoff_slack.rst
flow10,59584,final (all views; outline fixed),-0.1,-0.1,7.6,0,0,29930,flow06_sram_clocks.rst
flow11,59584,final,-38.8,-13292,8.1,0,0,29946,flow11_luma_grid.rst
flow12,59584,final (pins flush with the notch),0.7,0,8.5,0,1178,29724,flow12_notch_pins_flush.rst
flow13,59584,final,6.5,0,8.0,0,0,29860,flow11_luma_grid.rst
flow14,59633,final (all views; registered handshake close; sign-off figures),13.7,0,8.4,0,0,,signoff02_pass.rst
flow15a,59633,final (scan chains by clock leaf; not equivalent: chain tail),-2.8,-5.1,8.7,0,0,29444,flow15_hold_cells.rst
flow15b,59633,final (SRAM series buffers on a stale register mean; not equivalent),-0.9,-1.7,8.6,0,0,29304,flow15_hold_cells.rst
flow15c,59633,final (SRAM lead 30 ps; not equivalent),2.2,0,8.2,0,0,29317,flow15_hold_cells.rst
flow15d,59633,final (chain tail mended; sign-off setup -10.2 ps),-1.4,-4.9,8.7,0,0,29270,flow15_hold_cells.rst
flow15e,59633,final (second setup repair in the routing round; layout of flow15d),-1.4,-4.9,8.7,0,0,29270,flow15_hold_cells.rst
flow15f,59633,final (later leaf at 10 um a ps; net and buffer named alike),10.9,0,8.6,0,0,29260,flow15_hold_cells.rst
flow15g,59633,final (flow15f with the buffer renamed),-6.5,-6.8,8.7,0,0,29290,flow15_hold_cells.rst
flow15h,59633,final (scan chains by clock leaf; SRAM lead 45 ps; sign-off setup 2.4 ps),0.4,0,8.8,0,0,29417,flow15_hold_cells.rst
flow15i,59633,final (flow15h with a later leaf at 10 um a ps; sign-off setup 0.7 ps),2.1,0,8.8,0,0,29420,flow15_hold_cells.rst
flow16,59633,final (notch pins on the notch edges; zero-spacing notch on M4 and M5; sign-off routing fails on 19 wires near the notch),-2.8,-3.6,8.3,0,0,29649,flow16_notch_edges.rst
flow17,59633,final (notch windows and guards; sign-off routing passes),-4.4,-5.1,8.3,0,0,,flow16_notch_edges.rst
flow18,59633,final (flow 15h and flow 17 together; sign-off fails port skew and a port buffer),-0.6,-2.1,8.2,0,0,,flow18_port_closure.rst
flow19,59633,final (port buffers kept; chain ends near the mean arrival),-2.2,-19.6,8.7,0,0,,flow18_port_closure.rst
flow19eco,59633,eco (one repair round on the routed flow 19),-0.3,-0.3,8.7,0,0,,flow18_port_closure.rst
flow20a,59633,final (repairs aim at 5 ps),-31.9,-4850.6,8.0,0,0,,flow18_port_closure.rst
flow20,59633,final (repairs aim at 10 ps; whole sign-off fails port skew by 2.8 ps),8.0,0,8.5,0,0,29860,flow18_port_closure.rst
flow20c,59633,final (repairs aim at 15 ps),-6.5,-7.4,7.9,0,0,29645,flow18_port_closure.rst
flow21,59633,final (port registers checked at the tree stage; none moved),2.2,0,8.0,0,0,,flow18_port_closure.rst
flow22,59633,final (late port registers moved on the routed extraction; whole sign-off run signoff04),3.9,0,8.5,0,0,29864,flow18_port_closure.rst
repair01a,59633,final (global placer keeps none of its own buffering; setup missed on preq_ready),-0.71,-2.18,8.4,,0,29727,repair01_buffers.rst
repair01b,59633,final (repairs may size the scan flops; setup missed on patch_tdata[174]),-0.77,-2.11,7.3,,0,29531,repair01_buffers.rst
flow23a,59986,final (SRAM clock gates hung straight on the tree after it; 830 port registers moved to one leaf),-14893.8,-5264961.8,-3201.8,,0,30124,flow23_sram_gates.rst
flow23b,59986,final (SRAM clock gates placed before the tree and hung on nearby taps; 136 port registers moved),-5020.4,-1129197.3,-39.5,,0,30710,flow23_sram_gates.rst
flow23,59940,final (SRAM gates fed by buffers at their taps; register gates; 145.0 mW; five SRAM leads over 90 ps),-0.5,-0.5,7.9,,0,29603,flow23_sram_gates.rst
flow24,59940,final (stage lead window 50 to 85 ps and buffer sizes; sign-off setup -12.0 ps on patch inputs),-2.3,-6.4,8.0,,0,29657,flow23_sram_gates.rst
flow25,59940,final (hold cells stepped down on paths short of setup; sign-off slack met),6.4,0,8.0,,0,29654,flow23_sram_gates.rst
flow26,59940,final (SRAM clock buffers moved toward their gates; sign-off drop 2.80% VDD and 2.49% VSS),3.4,0,7.8,,0,29640,flow23_sram_gates.rst
flowA,62854,final (flow constraints at 625 ps; port skew round moved 184 registers 100 um and hold repair on stale parasitics strung 50 hold cells on single paths),-5347.0,-1500021,17.9,,,,grade02_closure.rst
flowB,62854,final (port registers to the mean: late window 5 ps and hold repaired in the edit round; -865 ps on patch inputs),-865.0,-66758,19.1,,,,grade02_closure.rst
flowC,62070,final (synthesis margin; port registers within 25 ps; sign-off -14.3 ps at 625 and +12.5 ps at 678; drop 3.08% VDD at 159.4 mW),-19.0,-1394,8.4,,,,grade02_closure.rst
flowD,64413,finish (clustering RTL, luma slot copy, hold cells taken out; nine cells put back outside their rows stopped the finishing stage),,,,,,,grade02_closure.rst
flowE,64413,final (M5 straps at 2.7 um; sign-off -10.1 ps at 625),-10.8,-351,8.2,,,,grade02_closure.rst
flowF,64413,final (fourth routed round; sign-off -5.6 ps at 625 and +20.4 ps at 678; drop 1.60% VDD at 160.7 mW),-3.2,-6.9,8.2,,,,grade02_closure.rst
flowG,61525,final (scheduler and search RTL; hold trim within 30 ps; sign-off +2.6 ps at 625),-5.1,-10.5,8.4,,,,grade02_closure.rst
flowH,61525,final (last round's hold through the trim; sign-off +4.2 ps at 625 and +30.2 ps at 678; release 1.2),0.6,0,8.0,,0,,grade02_closure.rst
flowI,61525,final (every input endpoint trimmed to the hold margin; sign-off +4.2 ps at 625 and +32.5 ps at 678; input swing stayed; not kept),0.5,0,8.1,,,,grade02_closure.rst
spares01,61525,final (flow H with 113 spare clusters and 1611 spare cells; sign-off +16.8 ps at 678 and -9.2 ps at 625 on input paths),-0.9,-0.9,8.7,,0,30273,spares01_clusters.rst
flowJ1,61525,final (spares; port leaves at the mean; reference registers per corner; input hold allowance 5.5 ps),-11.6,-103.3,3.7,,0,,ports02_closure.rst
flowJ2,61525,final (gated branches balanced on the tree and routed extraction; sign-off +16.1 ps at 678 and -9.9 ps at 625 on inputs),-5.9,-147.0,5.8,,0,,ports02_closure.rst
flowJ3,61525,final (input registers aimed 4 ps either side; hold margin 8.5 ps for the whole repair; not kept),-23.1,-2127.7,10.8,,0,,ports02_closure.rst
flowJ4,61525,final (hold margin 5 ps; scan link delay cells; input aims from the tree; not kept),-34.2,-5475.3,4.3,,0,,ports02_closure.rst
flowJ5,61525,final (input registers at the mean from the tree; sign-off +19.6 ps at 678 and -6.4 ps at 625),-14.9,-27.2,2.8,,0,,ports02_closure.rst
flowJ6,61525,final (last round aims input registers; sign-off +21.8 ps at 678 and -4.2 ps at 625),-19.5,-30.2,4.7,,0,,ports02_closure.rst
flowJ7,61525,final (SLVT cells for the whole hold repair; scan link cells under 12.5 ps; not kept),-66.3,-714.7,3.0,,0,,ports02_closure.rst
flowJ9,61525,final (last round's input delay cells on SLVT cells; sign-off +21.7 ps at 678 and -4.3 ps at 625),-6.5,-13.5,4.3,,0,,ports02_closure.rst
flowJ10,61525,final (input chains followed through the port buffer; sign-off +30.6 ps at 678 and -1.7 ps at 625),-18.9,-29.7,3.9,,0,,ports02_closure.rst
flowJ11,61525,final (sixth routed round aims 20 ps of setup; sign-off +36.8 ps at 678 and +3.1 ps at 625; slow view failed the views check),-19.6,-19.7,5.0,,0,,ports02_closure.rst
flowJ12,61525,final (input registers early at FF only; nets renamed apart from instances; sign-off +34.5 ps at 678 and +3.3 ps at 625; release 1.3),-18.3,-18.3,5.7,,0,,ports02_closure.rst
flowV12,61525,final (flow J12 at placement density 0.62; sign-off +12.4 ps at 678 and -23.8 ps at 625; port path comparison),-29.3,-6423.3,4.7,,0,,ports02_closure.rst
eco01,61525,eco (metal-only FRAME reset on flow J12: 14 spares and 24 nets on M2 and M3; sign-off +37.6 ps at 678 and +3.3 ps at 625; release 1.4),-7.9,-8.0,5.7,,0,,eco01_frame_reset.rst
hold01a,61717,final (release 1.5 trunk and region balance as committed; sign-off +27.2 ps at 678 and +1.2 ps at 625; 19 input hold cells and 5 scan link cells not needed for +9.7 ps),-0.8,-0.8,6.4,,0,,hold01_prune.rst
hold01b,61717,final (last routed round prunes input hold cells and scan link cells; sign-off +28.0 ps at 678 and +2.0 ps at 625; 8 and 4 left),2.0,0.0,6.0,,0,,hold01_prune.rst
hold01c,61717,final (hold01b with the input target moved by the port reference offset; sign-off +39.3 ps at 678 and +5.1 ps at 625; hold +9.1 ps; rejected),-1.4,-1.4,4.6,,0,,hold01_prune.rst
clock02_3,61717,final (trunk to five taps; regions padded to 205 and 123 ps; sign-off +50.5 ps at 678 and +20.6 ps at 625; mean 349.7 ps at SS),15.6,0.0,10.4,,0,30133,clock02_closure.rst
clock02_5,61717,final (SRAM buffers fed from the trunk's root; last clock trim round; hold margin 10 ps; sign-off +21.8 and -10.2 ps; mean 343.8 ps),-11.5,-231.9,13.8,,0,30182,clock02_closure.rst
clock02_7,61717,final (RVT levels with SLVT leaves; trunk hops on M6 and M7 at one length; sign-off +18.7 and -7.4 ps; mean 354.4 ps),-20.1,-810.4,21.8,,0,30063,clock02_closure.rst
clock02_8,61717,final (LVT levels; trunk trim in the last round moved the west arm after hold repair),-22.1,-59.7,-17.2,,0,30096,clock02_closure.rst
clock02_9,61717,final (trunk trim in the first port round; sign-off +51.8 and +15.0 ps; hold +5.9 ps; mean 362.2 ps),-17.3,-153.1,10.4,,0,30035,clock02_closure.rst
clock02_10,61717,final (trunk trim first on a bare clock; padding chains trimmed; first release build of c1f3a7b; sign-off +41.7 ps at 678; faults check failed on two own checks),-8.7,-8.7,19.1,,0,29976,clock02_closure.rst
close01_c1,61699,final (close stage on release 1.5's routed layout: input hold swaps and cells aimed 2.5 ps over the target; prune at 2.4 ps; threshold recovery; sign-off +42.4 ps at 678 and +8.7 ps at 625; hold +10.45 ps; 149.00 mW; 19 unneeded hold cells),-7.9,-7.9,8.5,,0,,close01_hold_power.rst
close01_c3,61699,final (aim and prune 1.2 ps over the target; sign-off +8.7 ps at 625; hold +9.10 ps; 161.18 mW at 625),-7.9,-7.9,7.4,,0,,close01_hold_power.rst
close01_c4,61699,final (prune at 2.0 ps and a last swap pass; sign-off +42.2 ps at 678 and +8.7 ps at 625; hold +10.43 ps; 148.99 mW; 5 unneeded hold cells),-7.9,-7.9,8.2,,0,,close01_hold_power.rst
close01_c5,61699,final (C4 with the five hold cells that sign-off spares taken out; sign-off hold +9.91 ps; no unneeded hold cell; release 1.5 of sign-off 10),-7.9,-7.9,6.5,,0,,close01_hold_power.rst
signoff11,61699,final (release 1.5's DEF and GDS rebuilt from commit 66d5769; SIGNOFF PASS under both configurations with every own check; figures equal to sign-off 10),-7.9,-7.9,6.5,,0,,signoff11_assertions.rst
