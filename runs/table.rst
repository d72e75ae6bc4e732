Runs
====

Slack is at the slow corner (SS, 0.63 V, 100 C) with the SDC's derates and wires estimated from the
placement; clocks are ideal unless a tree was built. From run 13 on, slack after repair covers the slow
and fast corner together, and a routed run gives it on the extracted wires. Area is the design area with
macros (at the top, with the partition). Overflow counts gcell edges beyond their tracks; DRC is the
router's violation count.

====  ==========  ===================================  =========  =========  =========  ========  =====  ==================  =================
Run   Level       Stage reached                        WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)          Record
====  ==========  ===================================  =========  =========  =========  ========  =====  ==================  =================
1     pdec        floorplan, stopped: VSS island       n/a        n/a        n/a        n/a       n/a    n/a                 placement.rst
2     pdec_core   detailed placement                   +36.9      0          +25.0      n/a       n/a    14,207 (56%)        placement.rst
3     pdec        detailed placement, budgets missed   +99.8      0          +37.2      n/a       n/a    32,779 (53%)        placement.rst
4     pdec_core   detailed placement, new budgets      +38.6      0          +25.4      n/a       n/a    not kept            placement.rst
5     pdec_core   detailed placement                   -5.2       -6.5       +28.4      n/a       n/a    14,039 (55%)        placement.rst
6     pdec        detailed placement                   +98.5      0          +34.2      n/a       n/a    32,778 (53%)        placement.rst
7     pdec_core   trial tree, SRAMs on leaf nets       -21.2      -126.6     -11.3      n/a       n/a    14,096 (55%)        trial_cts.rst
8     pdec_core   trial tree and repair                +28.5      0          +10.6      n/a       n/a    14,127 (55%)        trial_cts.rst
9     pdec_core   detailed placement, new outline      -62.0      -136.2     +29.0      n/a       n/a    14,027 (61%)        placement.rst
10    pdec        detailed placement, budgets missed   +84.8      0          +25.0      n/a       n/a    30,352 (77%)        placement.rst
11    pdec_core   detailed placement, setup repair     +30.1      0          +29.0      n/a       n/a    14,058 (61%)        placement.rst
12    pdec        detailed placement, budgets held     +100.0     0          +24.8      n/a       n/a    30,350 (77%)        placement.rst
13    pdec_core   global route, detailed route         -17.3      -31.1      +3.4       0         n/a    14,084 (61%)        route.rst
                  stopped: pins off track
14    pdec_core   final, hold missed (8 ps margin)     +43.3      0          -5.3       0         0      14,147 (61%)        route.rst
15    pdec_core   final, hold missed (16 ps margin)    +26.3      0          -6.8       0         0      14,155 (61%)        route.rst
16    pdec_core   final, GDS, views                    +29.6      0          +9.7       0         0      14,154 (61%)        route.rst
17    pdec        clock tree, stopped: unloaded        n/a        n/a        n/a        n/a       n/a    n/a                 route.rst
                  AHB inputs unconstrained
18    pdec        final, GDS                           +61.7      0          +2.0       0         0      30,376 (77%)        route.rst
19    pdec_core   sign-off, whole: 7 checks fail       +41.4      0          -7.6       0         0      14,154 (61%)        route.rst
20    pdec_core   final, port buffers, register-file   +26.7      0          +9.1       0         0      14,193 (61%)        route.rst
                  grid at 1.35 um
21    pdec_core   final, register-file straps at       +22.2      0          +12.1      0         0      14,241 (61%)        route.rst
                  0.81 um, macro clock buffers moved
22    pdec_core   final, core M5 straps at 2.7 um      +36.4      0          +13.0      0         0      14,265 (62%)        route.rst
23    pdec_core   final, scan-enable repair, budgets   +27.4      0          +11.5      0         0      14,199 (61%)        route.rst
24    pdec        final, GDS                           +68.3      0          +12.3      0         0      30,392 (77%)        route.rst
25    pdec_core   sign-off, whole: mutants and         +42.1      0          +13.3      0         0      14,199 (61%)        route.rst
                  gate-level simulation fail
26    pdec        sign-off, whole: 6 checks fail       +77.9      0          +9.4       0         0      30,392 (77%)        route.rst
                  and the record
27    pdec        final, GDS: reset from the pin,      +77.3      0          +1.5       0         0      30,404 (77%)        route.rst
                  test mode repaired
28    pdec_core   sign-off, whole: pass                +42.1      0          +13.3      0         0      14,199 (61%)        route.rst
29    pdec        sign-off, whole: IR drop of          +90.1      0          +3.9       0         0      30,404 (77%)        route.rst
                  VDD_DEC and VSS fails
30    pdec_core   sign-off, whole, rebuilt from a      +42.1      0          +13.3      0         0      14,199 (61%)        route.rst
                  clean build: pass
31    pdec        final, GDS: two straps a net over    +78.9      0          +9.0       0         0      30,361 (77%)        route.rst
                  the partition; IR trial on run 29
32    pdec        sign-off, whole, clamps kept:        +59.6      0          +11.8      0         0      30,388 (77%)        route.rst
                  port buffers and levels fail
33    pdec_core   sign-off, whole: pass                +42.1      0          +13.3      0         0      14,199 (61%)        route.rst
34    pdec        sign-off, whole: pass; scan-out      +46.9      0          +12.3      0         0      30,390 (77%)        route.rst
                  buffers, routed repair
35    pdec        sign-off, whole: pass, with the      +46.9      0          +12.3      0         0      30,390 (77%)        route.rst
                  lengths run's STREAM_ERR check
36    pdec_core   sign-off, whole: pass                +42.1      0          +13.3      0         0      14,199 (61%)        route.rst
37    pdec_core   32 lanes: final, GDS                 +18.8      0          +11.6      0         0      13,709 (62%)        lanes.rst
38    pdec        32 lanes: final, GDS                 +67.9      0          +11.3      0         0      29,420 (76%)        lanes.rst
39    pdec        final, handshake fix, x4 gate        +48.3      0          +10.2      0         0      n/a                 lanes.rst
40    pdec        final on the frozen outline          +49.8      0          +12.7      0         0      29,429 (75%)        lanes.rst
41    pdec        IR on run 40: VSS 1.955% fails       n/a        n/a        n/a        n/a       n/a    n/a                 lanes.rst
42    pdec        IR on run 40, bump rows 2 um lower   n/a        n/a        n/a        n/a       n/a    n/a                 lanes.rst
43    pdec_core   sign-off, whole: IR (VSS 0.628%)     +34.6      0          +10.7      0         0      13,709 (62%)        lanes.rst
                  and record fail
44    pdec_core   final, register files under M7       +21.2      0          +9.9       0         0      13,718 (62%)        lanes.rst
                  straps; IR 0.474% passes
45    pdec        sign-off, whole: port buffers, DRC   +57.1      0          +12.1      0         0      29,429 (75%)        lanes.rst
                  M4.W.3, levels and record fail
46    both        final, port buffers kept             +40.1      0          +7.4       0         0      n/a                 lanes.rst
47    pdec_core   final, register-file straps 0.12 um  +56.2      0          +10.3      0         0      n/a                 lanes.rst
48    both        make signoff at b64bfd3: gate-level  +61.9      0          +8.5       0         0      n/a                 lanes.rst
                  assertion, clock chain, flat fail    (+5.4 top) 0          (+2.7)
49    pdec_core   make signoff at 0de9a0c: pass        +61.5      0          +8.9       0         0      13,665 (62%)        release-1.0.rst
                  (top: hold -0.6 ps at FF)
50    pdec        top at 8fe7794, hold margin 24:      +63.6      0          +3.6       0         0      n/a                 release-1.0.rst
                  sign-off, whole: pass
51    both        trial: scan budget -10 ps, routed     +62.2      0          +15.6      0         0      13,747 (62%)        release-1.0.rst
                  repair in two passes; timing checks   +104.0                +15.4
                  pass, flat +58.0 / +14.4 ps (flow
                  parasitics)
52    both        make signoff at eff0228: pass,        +62.2      0          +15.6      0         0      13,747 (62%)        release-1.0.rst
                  every project check passes            +104.0                +15.4
53    both        sign-off --release on run 52's        +62.2      0          +15.6      0         0      n/a                 release-1.0.rst
                  layouts: pass at both levels          +104.0                +15.4
54    pdec        placement, 8 and 32 select copies     n/a        n/a        n/a        n/a       n/a    n/a                 budgets.rst
                  on the 1.0 partition: chan_data
                  663 and 411 ps
55    both        budgets from the routed top, both     +39.3      0          +15.8      0         0      13,787 (62%)        budgets.rst
                  levels rebuilt: routed budgets pass   +60.5                 +17.2
56    both        make signoff on a clean clone of      +42.4      0          +15.7      0         0      13,736 (62%)        release-1.1.rst
                  1b05af5: both levels pass, budget     +53.6                 +13.7
                  steps miss (chan_half, node_mask,
                  rst_n)
57    both        budgets from the routed and placed    +30.1      0          +15.6      0         0      n/a                 budgets.rst
                  top, both levels rebuilt (trial):     +59.4                 +18.7
                  both budget steps pass
58    both        make signoff on a clean clone of      +36.0      0          +15.4      0         0      13,710 (62%)        release-1.1.rst
                  8acb483: both levels pass, every      +69.6                 +18.3
                  step passes
59    both        sign-off --release on run 58's        +36.0      0          +15.4      0         0      n/a                 release-1.1.rst
                  layouts: pass at both levels          +69.6                 +18.3
60    pdec_eco    ECO on release 1.1's routed top and   +69.6      0          +18.3      0         0      as run 58           eco.rst
                  its whole sign-off (trial): all but
                  the record pass
61    both        make signoff on a clean clone of      +36.0      0          +15.4      0         0      as run 58           release-1.2.rst
                  d70cf63: partition and ECO's top      +69.6                 +18.3
                  pass, every step passes
62    both        sign-off --release on run 61's        +36.0      0          +15.4      0         0      n/a                 release-1.2.rst
                  layouts                               +69.6                 +18.3
63    both        development layouts of release        +43.6      0          +15.7      0         0      13,721 (62%)        release-1.3.rst
                  1.3's RTL: both levels pass           +54.2                 +11.6
64    both        make signoff on a clean clone of      +43.6      0          +15.7      0         0      13,721 (62%)        release-1.3.rst
                  882d86d: both levels pass, the top's  +54.2                 +11.6
                  floorplan and power-off checks fail
65    both        make signoff on a clean clone of      +45.2      0          +15.9      0         0      13,722 (62%)        release-1.3.rst
                  3410b2b: both levels pass, routed     +53.9                 +15.5
                  port budgets fail
66    both        make signoff --release on a clean     +45.2      0          +15.9      0         0      13,722 (62%)        release-1.3.rst
                  clone of a2c7734: both levels pass    +53.9                 +15.5
                  the release bars, every step passes
====  ==========  ===================================  =========  =========  =========  ========  =====  ==================  =================

Runs 2 to 4 placed earlier versions of the node unit; runs 5 to 8 the RTL as integrated for these
records. The trial trees' insertion and skew were 270.5 ps and 78 ps (run 7) and 232.7 ps and 40.6 ps
(run 8).

Runs 9 to 12 placed the resized outline; run 12's figures were taken before the scan-input budget
changed, and the last placements before the routed runs 16 and 18 gave +46.3 ps (partition) and
+72.6 ps (top). The overflow of runs 13 to 16 is zero against the tracks; 6 to 22 edges ended one track
into the quarter kept for detailed routing. Run 16's tree put the partition's registers and SRAMs at 186
to 217 ps (30.7 ps of skew), and run 18's the top's clk_dec registers and SRAMs at 293 to 328 ps.

Runs 19, 25, 26, 28 to 30, 32 to 36, 43, 45, 46, 48 to 53, 56, 58 to 66 give sign-off's own worst setup and hold over its modes
and corners (46 by a run of the electrical and slack checks, at the top; 51 by sign-off's timing checks, partition
first and top second in each column); the others give the flow's own, on
the layout tool's extraction. Runs 37 on build the 32-lane block.
Run 30 judged the partition's layout as a clean build gives it (the same DEF as run 28); runs 32 and 33
were needed again because the flow had written the partition's GDS anew, with the same content. Run 31's
sign-off run was stopped once the power-intent check had found the lost clamps; its figures are the
flow's.
Runs 20 to 22 were judged by sign-off runs of the changed checks (``--only``); runs 23 and 24 are the
databases that the scripts now build.
