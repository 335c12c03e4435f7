=========
Run Table
=========

Every flow run that reached a stage is listed below, newest last. Slacks are
in ps at the slow corner in ``func_aged`` as the flow's own timer reads them
(parasitics from placement and ideal clocks before the clock tree), hold at
the fast corner, overflow from global routing, and area in um2 of standard
cells. A dash marks a figure that the stage does not give.

=== ======== ======= ========= ======= ========== ====== ======== ====== ============ ==============================
Run Level    Entries Stage     WNS     TNS        Hold   Overflow DRC    Area         Record
=== ======== ======= ========= ======= ========== ====== ======== ====== ============ ==============================
01  iwt_bank 48, 64  synthesis \-      \-         \-     \-       \-     2,859, 3,607 ``01-bank-sizing.rst``
02  iwt_bank 48      placement +114.8  0          \-     0        \-     \-           ``02-bank-placement.rst``
03  iwt_bank 64      placement +71.3   0          -21.9  0        \-     4,617        ``02-bank-placement.rst``
04  iwt_top  64      placement -305.6  -185,878   +1.7   51,439   \-     10,928       ``04-top-placement.rst``
05  iwt_top  64      placement -571.6  -557,505   +3.7   \-       \-     10,702       ``05-top-read-slot.rst``
06  iwt_top  64      placement -577.2  -365,279   \-     \-       \-     11,076       ``04-top-placement.rst``
07  iwt_bank 64      placement -8.3    -50        +7.2   \-       \-     \-           ``07-bank-scan.rst``
07  iwt_bank 64      grt       \-      \-         \-     5,665    \-     \-           ``07-bank-scan.rst``
08  iwt_top  64      placement -109.2  -9,500     \-     \-       \-     \-           ``08-top-order-fence.rst``
09  iwt_top  64      placement -194.0  -61,007    +19.0  184,217  \-     \-           ``09-top-scan.rst``
10  iwt_top  64      placement -308.8  -316,321   +11.0  \-       \-     \-           ``10-top-first-pass.rst``
10  iwt_top  64      cts       -567.1  -441,077   \-     \-       \-     \-           ``10-top-first-pass.rst``
11  iwt_bank 64      cts       \-      \-         +20.0  \-       \-     5,985        ``11-bank-first-pass.rst``
11  iwt_bank 64      grt       \-      \-         \-     826      \-     \-           ``11-bank-first-pass.rst``
12  iwt_bank 64      cts       \-      \-         +10.0  \-       \-     5,754        ``12-bank-second-pass.rst``
12  iwt_bank 64      grt       +0.0    0          +10.0  91       \-     \-           ``12-bank-second-pass.rst``
12  iwt_bank 64      route     -10.3   -98.6      \-     \-       1094   5,887        ``12-bank-second-pass.rst``
13  iwt_top  64      placement -608.5  -583,410   +10.9  \-       \-     13,528       ``13-top-two-stage-grant.rst``
13  iwt_top  64      cts       -723.6  -380,928   \-     \-       \-     \-           ``13-top-two-stage-grant.rst``
14  iwt_top  64      cts       -764.6  -893,412   \-     \-       \-     \-           ``14-top-first-route.rst``
14  iwt_top  64      grt       -870.6  -4,488,238 \-     361,184  \-     \-           ``14-top-first-route.rst``
15  iwt_top  64      placement -498.5  -375,540   +18.9  \-       \-     13,829       ``15-top-wide-cross.rst``
15  iwt_top  64      cts       -727.9  -1,153,360 \-     \-       \-     \-           ``15-top-wide-cross.rst``
15  iwt_top  64      grt       -1101.2 -8,293,280 \-     13,063   \-     \-           ``15-top-wide-cross.rst``
15  iwt_top  64      route     \-      \-         \-     \-       50,701 \-           ``15-top-wide-cross.rst``
16  iwt_top  64      placement -429.0  -104,876   +18.6  \-       \-     13,678       ``16-top-local-update.rst``
17  iwt_bank 64      eco       +5.7    0          +10.0  \-       18,587 \-           ``17-bank-eco.rst``
18  iwt_top  64      placement -521.1  -62,562    +19.3  \-       \-     14,327       ``18-top-registered-requests.rst``
19  iwt_bank 64      route     -32.2   -327.8     +3.1   0        6      5,737        ``19-bank-third-pass.rst``
19  iwt_bank 64      eco       +5.9    0          +10.0  \-       3,633  \-           ``19-bank-third-pass.rst``
20  iwt_top  64      placement -470.1  -87,027    +19.5  \-       \-     14,824       ``20-top-split-requests.rst``
20  iwt_top  64      cts       -823.9  \-         \-     \-       \-     \-           ``20-top-split-requests.rst``
21  iwt_top  64      placement -531.7  -111,779   +20.0  \-       \-     15,636       ``21-top-early-event-match.rst``
21  iwt_top  64      cts       -323.7  \-         \-     \-       \-     \-           ``21-top-early-event-match.rst``
22  iwt_top  64      placement -188.7  -1,840     +19.9  \-       \-     15,638       ``22-top-placement-repair.rst``
22  iwt_top  64      cts       -218.7  -9,627     -871   \-       \-     \-           ``22-top-placement-repair.rst``
23  iwt_top  64      synthesis \-      \-         \-     \-       \-     \-           ``23-top-load-enables.rst``
24  iwt_top  64      placement -122.1  -1,829     +19.1  \-       \-     14,346       ``24-top-current-rtl.rst``
24  iwt_top  64      cts       -155.5  \-         \-     \-       \-     \-           ``24-top-current-rtl.rst``
25  iwt_top  64      placement -166.9  -19,367    +18.4  12,570   \-     \-           ``25-top-registered-candidates.rst``
25  iwt_top  64      cts       -194.2  \-         \-     \-       \-     \-           ``25-top-registered-candidates.rst``
26  iwt_top  64      placement -145.5  -5,042     +18.8  13,514   \-     14,080       ``26-top-event-copies.rst``
26  iwt_top  64      cts       -173.7  \-         \-     \-       \-     \-           ``26-top-event-copies.rst``
27  iwt_top  64      placement -192.3  -9,649     +11.5  27,991   \-     14,073       ``27-top-spine-fence.rst``
28  iwt_bank 64      placement +25.3   0          +9.8   \-       \-     \-           ``28-bank-rebuilt.rst``
28  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``28-bank-rebuilt.rst``
28  iwt_bank 64      route     -26.8   -397.5     +3.4   \-       0      5,736        ``28-bank-rebuilt.rst``
29  iwt_top  64      placement -144.2  -12,231    +19.1  447      \-     14,062       ``29-top-files-at-fence-ends.rst``
30  iwt_top  64      placement -205.5  -75,197    +18.7  372      \-     14,070       ``30-top-current-floorplan.rst``
30  iwt_top  64      cts       -228.7  -54,745    -117   \-       \-     \-           ``30-top-current-floorplan.rst``
31  iwt_top  64      cts       -302.8  -55,099    -37.5  \-       \-     \-           ``31-top-tree-and-route.rst``
31  iwt_top  64      grt       \-      \-         \-     1,586    \-     \-           ``31-top-tree-and-route.rst``
31  iwt_top  64      route     \-      \-         \-     \-       71,553 \-           ``31-top-tree-and-route.rst``
32  iwt_bank 64      eco       -15.7   -112.2     \-     \-       1      \-           ``32-bank-full-eco.rst``
33  iwt_top  64      placement -170.9  -526       +20.0  \-       \-     13,861       ``33-top-release-port.rst``
34  iwt_top  64      placement -17.4   -54        +18.9  \-       \-     13,884       ``34-top-grant-head.rst``
35  iwt_top  64      placement -13.3   -30        +19.4  \-       \-     13,892       ``35-top-tree-stage-views.rst``
36  iwt_top  64      placement -33.8   -48        +18.9  505      \-     13,941       ``36-top-current-rtl.rst``
36  iwt_top  64      cts       -108.1  -20,714    \-     \-       \-     \-           ``36-top-current-rtl.rst``
37  iwt_top  64      cts       \-      \-         -178   \-       \-     \-           ``37-top-current-route.rst``
37  iwt_top  64      grt       -311.4  -114,856   -363   1,554    \-     \-           ``37-top-current-route.rst``
37  iwt_top  64      route     -402.2  -165,933   -382   \-       23,465 15,087       ``37-top-current-route.rst``
38  iwt_bank 64      eco       +7.9    0          +10.1  \-       1,939  \-           ``38-bank-second-eco.rst``
39  iwt_top  64      placement -20.4   -20        +19.1  492      \-     \-           ``39-top-mouth-blockages.rst``
40  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``40-bank-new-machine.rst``
40  iwt_bank 64      route     -26.8   -397.5     +3.4   \-       0      5,736        ``40-bank-new-machine.rst``
41  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``41-bank-corner-pins.rst``
41  iwt_bank 64      route     -12.6   -111.9     +6.1   \-       3      5,736        ``41-bank-corner-pins.rst``
42  iwt_top  64      placement -214.2  -3,426     \-     \-       \-     14,714       ``42-top-slew-margins.rst``
42  iwt_top  64      cts       \-      \-         -195   \-       \-     \-           ``42-top-slew-margins.rst``
42  iwt_top  64      grt       \-      \-         \-     34,205   \-     \-           ``42-top-slew-margins.rst``
43  iwt_top  64      placement -9.3    -9         \-     \-       \-     14,358       ``43-top-element-flops.rst``
43  iwt_top  64      cts       \-      \-         -59    \-       \-     \-           ``43-top-element-flops.rst``
43  iwt_top  64      grt       -461.0  -155,136   -519   2,476    \-     \-           ``43-top-element-flops.rst``
43  iwt_top  64      route     -567.3  -227,273   -416   \-       69,520 15,408       ``43-top-element-flops.rst``
44  iwt_top  64      placement -51.4   -61        \-     \-       \-     14,373       ``44-top-routed-views.rst``
44  iwt_top  64      cts       \-      \-         -58    \-       \-     15,024       ``44-top-routed-views.rst``
44  iwt_top  64      grt       -485.7  -204,124   -305   2,517    \-     \-           ``44-top-routed-views.rst``
44  iwt_top  64      route     -560.5  -269,075   -336   \-       22,841 15,417       ``44-top-routed-views.rst``
45  both     \-      grade     \-      \-         \-     \-       \-     \-           ``45-grade-checks.rst``
47  iwt_top  64      placement \-      \-         \-     27,409   \-     \-           ``47-top-near-square.rst``
47  iwt_top  64      placement \-      \-         \-     1,000    \-     \-           ``47-top-near-square.rst``
47  iwt_top  64      placement -74.2   -265       \-     2        \-     \-           ``47-top-near-square.rst``
48  iwt_top  64      cts       -216.5  -11,092    -19.6  \-       \-     \-           ``48-top-clock-trunk.rst``
49  iwt_bank 64      cts       \-      \-         \-     \-       \-     \-           ``49-bank-write-buffer.rst``
49  iwt_bank 64      grt       \-      \-         +9.3   0        \-     \-           ``49-bank-write-buffer.rst``
49  iwt_bank 64      route     +42.2   0          +3.1   \-       2      \-           ``49-bank-write-buffer.rst``
50  iwt_top  64      placement -116.0  -133       \-     \-       \-     9,082        ``50-top-square-grt.rst``
50  iwt_top  64      grt       -307.2  -43,302    \-     0        \-     \-           ``50-top-square-grt.rst``
51  iwt_top  64      grt       -211.8  \-         \-     0        \-     \-           ``51-top-grid-trunk-repair.rst``
52  iwt_top  64      placement -210.6  \-         \-     \-       \-     10,717       ``52-top-order-unit-outline.rst``
52  iwt_top  64      grt       \-      \-         \-     1,708    \-     \-           ``52-top-order-unit-outline.rst``
53  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``53-bank-fault-fixes.rst``
53  iwt_bank 64      route     -1.5    -4.1       +3.9   \-       47     \-           ``53-bank-fault-fixes.rst``
53  iwt_bank 64      eco       +15.5   \-         +10.0  \-       47     \-           ``53-bank-fault-fixes.rst``
54  iwt_top  64      placement -244.4  -110,072   +19.2  678      \-     10,950       ``54-top-congestion-located.rst``
55  iwt_top  64      placement -280.7  \-         \-     601      \-     10,950       ``55-top-taller-band.rst``
56  iwt_top  64      placement -521.6  -320,779   +19.2  2        \-     10,950       ``56-top-fence-density.rst``
57  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``57-bank-delay-cells.rst``
57  iwt_bank 64      route     -3.9    -25.4      +0.7   \-       4      6,550        ``57-bank-delay-cells.rst``
57  iwt_bank 64      eco       -17.7   -346.3     -3.2   \-       0      6,573        ``57-bank-delay-cells.rst``
58  iwt_top  64      placement -428.1  -143,396   \-     1        \-     10,898       ``58-top-reset-copies.rst``
59  iwt_bank 64      eco       +20.1   0          +6.0   \-       7      \-           ``59-bank-eco-ports-and-clock.rst``
60  iwt_top  64      placement -156.6  -58,260    \-     13       \-     11,014       ``60-top-shallow-order-logic.rst``
61  iwt_bank 64      eco       +20.1   0          +6.0   \-       0      6,510        ``61-bank-eco-mirrored-cells.rst``
62  iwt_top  64      cts       -693.4  -1,330,484 \-     \-       \-     \-           ``62-top-tree-on-shallow-logic.rst``
62  iwt_top  64      grt       -535.9  -917,773   \-     0        \-     \-           ``62-top-tree-on-shallow-logic.rst``
63  iwt_bank 64      eco       +21.9   0          +5.3   \-       0      6,513        ``63-bank-eco-second-pass.rst``
64  iwt_top  64      grt       -423.0  -529,108   -206.8 0        \-     19,925       ``64-top-routed-current-rtl.rst``
64  iwt_top  64      route     \-      \-         \-     \-       22,044 19,925       ``64-top-routed-current-rtl.rst``
64  iwt_top  64      final     -458.9  -470,470   -204.8 \-       22,044 19,925       ``64-top-routed-current-rtl.rst``
65  iwt_bank 64      grt       \-      \-         \-     0        \-     \-           ``65-bank-clean-build.rst``
65  iwt_bank 64      route     -3.9    -25.4      +0.7   \-       4      6,550        ``65-bank-clean-build.rst``
65  iwt_bank 64      eco       +20.1   0          +6.0   \-       0      \-           ``65-bank-clean-build.rst``
65  iwt_bank 64      eco       +24.7   0          +5.2   \-       0      6,513        ``65-bank-clean-build.rst``
66  iwt_top  64      placement -156.5  -36,191    \-     \-       \-     \-           ``66-views-at-pin-transitions.rst``
66  iwt_top  64      cts       -678.3  -1,307,951 -81.6  \-       \-     \-           ``66-views-at-pin-transitions.rst``
66  iwt_top  64      grt       -526.4  -511,916   -64.5  0        \-     \-           ``66-views-at-pin-transitions.rst``
66  iwt_top  64      route     \-      \-         \-     \-       22,423 \-           ``66-views-at-pin-transitions.rst``
66  iwt_top  64      final     -573.0  -669,125   -73.8  \-       22,423 \-           ``66-views-at-pin-transitions.rst``
=== ======== ======= ========= ======= ========== ====== ======== ====== ============ ==============================
