.. ==========================================================================
.. runs.rst
.. Run table of Hagfish-STW
.. ==========================================================================

=====================
Hagfish-STW run table
=====================

1 Runs
======

Each run that decided something has a record beside this file. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps of setup
uncertainty and estimated wire parasitics, and hold at the fast corner
before hold repair. The SRAMs have typical-only views derated by 10%, so
every timing figure below is an estimate. Area counts standard cells with
scan flops, without taps and macros. The runs are listed in the following
table.

=== ============ ================ ========= ========= ========= ======== ======== ========= ===========
No. Level        Stage reached    WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC      Cells     Area (um2)
=== ============ ================ ========= ========= ========= ======== ======== ========= ===========
1   stw_walker   synthesis        n/a       n/a       n/a       n/a      n/a      55,561    9,270
2   stw_walker   global placement -4.1      -118.3    n/a       n/a      n/a      56,348    11,084
3   stw_walker   global route     n/a       n/a       n/a       45,036   n/a      56,348    11,084
4   stw_walker   synthesis        n/a       n/a       n/a       n/a      n/a      41,752    6,470
5   stw_walker   global placement +99.4     0.0       -11.4     n/a      n/a      42,218    7,787
6   stw_walker   global route     n/a       n/a       n/a       25,419   n/a      42,218    7,787
7   hagfish_stw  global placement +84.7     0.0       -2.2      n/a      n/a      35,370    5,977
8   hagfish_stw  global route     n/a       n/a       n/a       22,680   n/a      35,370    5,977
9   stw_walker   global route     n/a       n/a       n/a       220,851  n/a      n/a       n/a
10  stw_walker   global route     -8.6      -101.8    -10.1     8,677    n/a      41,864    7,727
11  stw_walker   global route     n/a       n/a       n/a       2,501    n/a      n/a       n/a
12  stw_walker   global route     +3.2      0.0       -12.4     3,090    n/a      41,937    7,734
13  stw_walker   global route     n/a       n/a       n/a       5,530    n/a      41,937    7,734
14  stw_walker   global route     n/a       n/a       n/a       4,675    n/a      n/a       n/a
15  stw_walker   global route     -430.0    -50,185.2 -8.7      0        n/a      42,025    7,760
16  stw_walker   clock tree       -65.4     -4,036.9  +6.0      n/a      n/a      n/a       n/a
17  stw_walker   global route     n/a       n/a       n/a       217      n/a      n/a       n/a
18  hagfish_stw  global route     +57.7     0.0       -2.4      29,288   n/a      35,539    5,999
19  stw_walker   clock tree       -61.8     -120.4    +6.0      n/a      n/a      47,304    8,814
20  stw_walker   global route     n/a       n/a       n/a       43       n/a      47,304    8,814
21  stw_walker   global route     -1,111.6  n/a       -775.0    34       n/a      47,304    8,814
22  hagfish_stw  global route     n/a       n/a       n/a       27,806   n/a      n/a       n/a
23  stw_walker   global placement -135.2    -8,730.3  -8.1      n/a      n/a      41,740    7,760
24  stw_walker   clock tree       +10.3     0.0       +6.0      n/a      n/a      46,588    8,746
25  stw_walker   global route     -43.3     n/a       -200.9    n/a      n/a      46,588    8,746
26  hagfish_stw  global route     n/a       n/a       n/a       218      n/a      35,539    5,999
27  hagfish_stw  global route     n/a       n/a       n/a       0        n/a      35,539    5,999
28  stw_walker   global route     -51.2     n/a       -134.0    0        n/a      n/a       n/a
29  stw_walker   global placement +24.6     0.0       -8.0      n/a      n/a      41,743    7,760
30  stw_walker   global route     -94.0     n/a       -113.9    0        n/a      n/a       n/a
31  stw_walker   global route     -208.2    n/a       -149.0    0        n/a      n/a       n/a
32  stw_walker   global route     -13.7     -76.3     -18.2     0        n/a      n/a       n/a
33  hagfish_stw  clock tree       -153.2    n/a       +6.0      n/a      n/a      n/a       n/a
34  hagfish_stw  global route     -172.8    -205.0    +5.3      0        n/a      n/a       n/a
35  stw_walker   detailed route   n/a       n/a       n/a       n/a      n/a      n/a       n/a
36  stw_walker   global route     -12.3     -75.2     -19.5     0        n/a      n/a       n/a
37  stw_walker   global placement -0.2      -0.2      -12.2     n/a      n/a      41,869    7,773
38  stw_walker   global route     -75.0     -1,345.7  -52.1     0        n/a      n/a       n/a
39  stw_walker   detailed route   n/a       n/a       n/a       n/a      n/a      n/a       n/a
40  stw_walker   global route     -277.8    -20,911.4 -205.7    0        n/a      n/a       n/a
41  stw_walker   detailed route   n/a       n/a       n/a       n/a      n/a      n/a       n/a
42  stw_walker   global route     -0.1      -0.1      +5.9      0        n/a      48,098    n/a
43  stw_walker   global placement +9.9      n/a       n/a       n/a      n/a      n/a       n/a
44  stw_walker   global route     -24.4     -271.4    +5.6      0        n/a      n/a       n/a
45  hagfish_stw  global placement +21.0     0.0       -2.1      n/a      n/a      36,860    6,108
46  hagfish_stw  clock tree       +13.2     n/a       +6.0      n/a      n/a      n/a       n/a
47  hagfish_stw  global route     -18.1     -1,065.2  +3.6      0        n/a      n/a       n/a
48  stw_walker   detailed route   n/a       n/a       n/a       n/a      n/a      n/a       n/a
49  stw_walker   global route     -6.2      -15.5     -1.4      0        n/a      n/a       n/a
50  hagfish_stw  detailed route   n/a       n/a       n/a       n/a      n/a      n/a       n/a
51  stw_walker   sign-off         n/a       n/a       n/a       n/a      n/a      n/a       n/a
52  stw_walker   sign-off         n/a       n/a       n/a       n/a      n/a      n/a       n/a
53  stw_walker   GDS              -15.5     -152.1    -12.5     0        0        47,769    8,925
54  hagfish_stw  clock tree       -168.8    n/a       -148.4    n/a      n/a      n/a       n/a
55  hagfish_stw  clock tree       -160.5    n/a       -92.2     n/a      n/a      n/a       n/a
56  hagfish_stw  clock tree       -153.3    -14,543.7 -122.9    n/a      n/a      n/a       n/a
57  hagfish_stw  clock tree       -184.9    -40,556.1 -93.7     n/a      n/a      36,241    6,096
58  hagfish_stw  clock tree       -166.2    -22,123.1 -131.6    n/a      n/a      n/a       n/a
59  hagfish_stw  clock tree       -171.2    -23,874.2 -117.8    n/a      n/a      n/a       n/a
60  stw_walker   sign-off         -15.5     -152.1    -12.5     0        0        47,769    8,925
61  stw_walker   route repair     +10.4     0.0       +6.0      n/a      n/a      n/a       n/a
62  stw_walker   sign-off         -15.5     -152.1    -12.5     0        0        47,769    8,925
63  stw_walker   route repair     n/a       n/a       n/a       n/a      834,077  n/a       n/a
64  hagfish_stw  clock tree       -154.8    n/a       -88.3     n/a      n/a      n/a       n/a
65  hagfish_stw  global route     -39.0     -3,653.1  -7.5      0        n/a      n/a       n/a
66  hagfish_stw  detailed route   n/a       n/a       n/a       n/a      2,681    n/a       n/a
67  hagfish_stw  GDS              -25.6     n/a       -18.0     0        0        n/a       7,332
68  stw_walker   synthesis        n/a       n/a       n/a       n/a      n/a      40,638    n/a
69  hagfish_stw  sign-off         -25.6     -25.6     -17.4     0        n/a      32,748    7,332
70  stw_walker   global route     n/a       n/a       n/a       n/a      n/a      40,638    n/a
71  stw_walker   detailed route   -59.4     -1,830.4  -16.2     0        0        47,565    n/a
72  stw_walker   sign-off         -46.9     -1,406.2  -4.3      0        24,353   47,565    8,914
73  stw_walker   Vt ECO           +0.1      0.0       -5.7      0        0        47,565    n/a
74  stw_walker   sign-off         +0.1      0.0       -5.7      0        0        47,565    8,901
75  hagfish_stw  global route     -32.8     -4,468.3  +5.7      0        n/a      43,278    n/a
76  hagfish_stw  detailed route   -6.7      -25.6     -14.9     0        0        43,278    n/a
77  hagfish_stw  Vt ECO           +8.7      0.0       -13.7     0        0        43,278    n/a
78  hagfish_stw  sign-off         met       0.0       -17.5     0        0        43,278    n/a
79  hagfish_stw  sign-off (ir)    n/a       n/a       n/a       n/a      n/a      43,278    n/a
80  stw_walker   final            +0.1      0.0       -5.7      0        0        47,565    n/a
81  hagfish_stw  final            +3.6      0.0       -11.8     0        0        43,308    n/a
82  stw_walker   sign-off         +0.1      0.0       -5.7      0        0        47,565    8,901
83  hagfish_stw  sign-off         +3.6      0.0       -15.8     0        2,051    43,308    7,078
84  hagfish_stw  sign-off (part)  +3.6      0.0       -15.8     n/a      n/a      43,308    7,078
85  stw_walker   route repair     n/a       n/a       +6.0      n/a      2,626    n/a       n/a
86  stw_walker   route repair     n/a       n/a       -1.1      n/a      2,333    n/a       n/a
87  stw_walker   sign-off         -3.1      -4.9      -10.5     13       0        48,243    8,978
88  hagfish_stw  clock tree       -4,247.6  n/a       n/a       n/a      n/a      n/a       n/a
89  hagfish_stw  global route     -32.8     -2,408.3  -10.6     0        n/a      44,846    n/a
90  hagfish_stw  sign-off (part)  +7.7      0.0       -21.5     0        0        44,846    7,213
91  both         flat timing      -31.6     -561.7    -10.5     n/a      n/a      n/a       n/a
92  stw_walker   ECO cones        n/a       n/a       n/a       n/a      n/a      48,422    n/a
93  hagfish_stw  DRC (run 90)     n/a       n/a       n/a       n/a      0        44,846    n/a
94  hagfish_stw  sign-off (part)  +6.3      0.0       -12.7     0        0        44,992    7,222
95  stw_walker   sign-off (part)  -10.5     -12.0     -0.2      n/a      0        48,433    8,997
96  both         flat timing      -87.2     -305.8    +6.5      n/a      n/a      n/a       n/a
97  both         flat timing      +498.5    0.0       +0.7      n/a      n/a      n/a       n/a
98  stw_walker   sign-off (part)  +2.3      0.0       -0.1      n/a      0        48,433    8,997
99  stw_walker   sign-off         +2.3      0.0       +0.4      n/a      0        48,433    8,997
100 hagfish_stw  route repair     n/a       n/a       n/a       n/a      0        n/a       n/a
101 stw_walker   ECO route        n/a       n/a       n/a       n/a      16       n/a       n/a
102 both         flat timing      -87.2     -276.0    +0.7      n/a      n/a      n/a       n/a
103 stw_walker   global route     -55.7     -686.3    -14.7     0        n/a      n/a       n/a
104 stw_walker   global route     -24.5     -201.3    +6.1      0        n/a      n/a       n/a
105 stw_walker   global route     -3.5      -3.5      +6.0      0        n/a      n/a       n/a
106 stw_walker   global route     +4.2      0.0       +3.0      0        n/a      n/a       n/a
107 stw_walker   global route     +6.6      0.0       +3.9      0        n/a      n/a       n/a
108 stw_walker   sign-off         +5.6      0.0       -1.5      n/a      0        47,363    8,885
109 hagfish_stw  global route     -30.7     -2,646.7  -17.9     0        n/a      n/a       n/a
110 stw_walker   route, no change n/a       n/a       n/a       n/a      n/a      47,363    8,885
111 stw_walker   ECO cones        n/a       n/a       n/a       n/a      n/a      n/a       n/a
112 hagfish_stw  global route     -48.5     -132.0    -17.3     0        n/a      n/a       n/a
113 stw_walker   detailed route   -15.6     -27.6     +11.5     0        7        n/a       n/a
114 hagfish_stw  global placement n/a       n/a       n/a       n/a      n/a      n/a       n/a
115 stw_walker   detailed place   n/a       n/a       n/a       n/a      n/a      n/a       n/a
116 stw_walker   sign-off         +7.3      0.0       +1.5      0        0        50,393    9,194
117 hagfish_stw  global route     -8.2      -35.7     -24.8     n/a      n/a      n/a       n/a
118 stw_walker   ECO cones        n/a       n/a       n/a       n/a      n/a      n/a       n/a
119 stw_walker   sign-off         +7.3      0.0       +1.5      0        0        50,393    9,194
120 hagfish_stw  detailed route   -4.9      -32.3     -20.1     0        0        n/a       n/a
121 stw_walker   ECO cones        n/a       n/a       n/a       n/a      n/a      n/a       n/a
122 stw_walker   global route     +4.5      0.0       +12.1     0        n/a      n/a       n/a
123 stw_walker   none             n/a       n/a       n/a       n/a      n/a      n/a       n/a
124 stw_walker   sign-off         +5.1      0.0       +2.4      0        0        50,546    9,205
125 hagfish_stw  sign-off (part)  +5.7      0.0       -3.7      0        n/a      46,525    7,498
126 stw_walker   global route     -11.2     -25.4     +6.6      0        n/a      n/a       n/a
127 stw_walker   ECO cones        n/a       n/a       n/a       n/a      n/a      n/a       n/a
128 both         flat timing      -178.1    -3,968.6  -1.7      n/a      n/a      n/a       n/a
129 stw_walker   sign-off         -43.3     -404.0    -1.0      0        0        50,996    9,369
130 hagfish_stw  global route     -53.5     -1,030.8  +3.9      0        n/a      n/a       n/a
131 stw_walker   detailed route   -1.1      -1.1      +11.6     0        4        n/a       n/a
132 stw_walker   sign-off         -23.9     -52.0     -4.7      0        0        52,123    9,493
133 hagfish_stw  global route     -166.6    n/a       -52.6     0        n/a      n/a       n/a
134 stw_walker   detailed route   -6.0      -10.6     +4.1      n/a      n/a      n/a       n/a
135 stw_walker   detailed route   -20.3     -91.2     +8.4      0        198      n/a       n/a
136 hagfish_stw  sign-off (part)  -2.9      -2.9      -60.7     0        0        54,014    n/a
137 stw_walker   global route     -10.5     -44.4     +10.2     0        n/a      n/a       n/a
138 stw_walker   global route     -27.1     -105.5    +8.8      0        n/a      n/a       n/a
139 stw_walker   detailed route   -27.1     -105.5    +8.8      0        80       n/a       n/a
140 stw_walker   sign-off         -0.7      -0.7      met       0        0        53,391    n/a
141 hagfish_stw  global route     -87.5     -9,406.1  -22.9     0        n/a      n/a       n/a
142 hagfish_stw  global route     -78.9     -1,938.2  -22.2     0        n/a      n/a       n/a
143 stw_walker   ECO route        n/a       n/a       n/a       n/a      24,679   n/a       n/a
=== ============ ================ ========= ========= ========= ======== ======== ========= ===========

Runs 1 to 3 are at ``MSHR_COUNT`` 16 with 512-bit line buffers. Runs 4 to
7 are at ``MSHR_COUNT`` 8 with 385-bit line buffers, the RTL of commit
c858f01 and later. Run 9 is the fenced attempt of record 05, judged by a
short global route before legalization. Runs 10 to 17 are the walker data
block and corridor of record 06: runs 10 to 15 are global routes of the
placed walker (5 rip-up rounds for runs 10 and 11, 30 for the others), run
15 is the RTL with the registered reset (commit f0b4d25), run 16 is its
clock tree with the repair of the post-tree hook, and run 17 a 5-round
route after that tree. The WNS of run 15 is before repair, from the select
of the action multiplexer behind a corridor repeater, and run 16 repaired
it to -65.4 ps. Hold after run 16 is against the 6 ps margin. No run has
reached detailed routing, so no DRC count exists yet. Run 18 is the top on
the walker of record 06 (record 07), placed with the placed walker's views
and routed for 5 rip-up rounds. Run 19 is the walker of commit ad348ee
(split key compare, SRAM clocks on the tree, repeaters under every macro)
after its clock tree and repair, with hold against the 6 ps margin; its
cells include 3,390 hold buffers and the clock tree. Run 20 is its full
global route with pin access (30 rounds). Run 21 is the walker's own
global route step on the same database (15 rounds), with slack from the
global route's parasitics (-90.3 ps from placement parasitics on the same
database). Run 22 is a trial of the top with 50 um bands (record 07). Run
23 is the placement that runs 19 to 21 start from (commit ad348ee, ideal
clock): D3's enable from ``s6_data_enable_q`` and the S8 action register
miss by 135 and 131 ps there, and the clock tree of run 19 brings both
inside by clocking the SRAMs early. Run 24 is the clock tree of commit
c45c86f (a buffer for each SRAM clock, BUFx24 repeaters on clock nets), and
run 25 a 5-round global route of it in a separate session, with slack from
route parasitics and its overflow not recorded. Runs 26 and 27 are global
routes of the placed top of run 18 (5 and 15 rounds) with M6 no longer
halved over the walkers (record 08). Runs 28 to 32 are the walker's clock
tree and global route of record 09, each with 15 rounds and slack from the
route's parasitics: run 28 is the tree of run 23's placement with clock
nets classed by the net (commit cbc91e9), run 29 the placement of commit
cbc91e9 with setup repair, run 30 its tree and route, run 31 a trial with
smaller clock clusters, and run 32 the route of run 30's tree with repair
on the route's parasitics (commit 61f2b93); its hold is against the 6 ps
margin. Runs 33 and 34 are the top's clock tree and global route on the
placed walker's views (record 10), with hold against the 6 ps margin. Run
35 is the detailed route of run 32, which stopped in its first iteration
(DRT-0255 at the pins of D1 and the key macro), and run 36 the walker of
commit 49aa0a8 with the macros on M5 tracks, through the global route step
with repair; its detailed route stopped the same way at the state and
descriptor macros (record 09). Run 37 is the placement of commit 3b97994,
with the outer macros back at their first places, and run 38 its clock
tree and global route step with repair. Run 39 is the detailed route of
run 38, stopped in its first iteration at D1's pins (record 09).
Run 40 is the rebuild of commit 48e3b8d through the global route step with
repair, and run 41 its detailed route, stopped in its first iteration at
D1 (record 11). Run 42 is a trial of the clock rooms on run 40's placement.
Runs 43 and 44 are the walker of commits af394ab and 7cfce71 (clock rooms,
D1 on a router tile edge) placed and through its clock tree and global
route step. Runs 45 to 47 are the top on the RTL of commit 513884f with
the views of run 40's placed walker: placed, after its clock tree with
2,758 hold buffers, and after its global route step, with hold against the
6 ps margin at the clock tree.
Run 48 is the detailed route of run 44, stopped at 60% of its first
iteration at the key macro's pins. Run 49 is the walker of commit c511702
(macro pins on M4 tracks) through its global route step with repair:
+14.4 ps placed (41,797 cells, 7,764 um2, SLVT 6.9%), 1,582 hold buffers
at the clock tree and 299 at the route step. Run 50 is the detailed route
of run 47 (the top), stopped at 60% of its first iteration with 11,885
violations and 28.8 GB in use at 6 threads, so that the walker's route
beside it (19.7 GB) would not run out of memory. Run 51 is the walker's
sign-off command on everything but the function group, before its routed
view existed (record 12), and run 52 its gate-level simulation after the
bench's result monitor stopped counting the first edge of the simulation.
Runs 54 to 57 are the top's clock tree on walker views with the clock tree
of run 49 (record 13), each before repair and with hold at the fast
corner before any hold buffer: run 54 is the tree stage on views whose
clock pin carries the walker's earliest and latest register arrival (its
repair then stopped at 8,954 hold buffers, RSZ-0060), run 55 a tree on
views that carry the mean, run 56 the walker pin step on run 55's tree,
and run 57 the top of commit 054c23b (north port registers with data
enables) placed at -79.5 ps, then its tree with the walker pin step; its
cells and area are the placed ones. Runs 58 and 59 are trials of that tree
with a macro cluster diameter of 60 um, and with a register cluster
diameter of 30 um as well. Run 53 is the detailed route of run 49's
global route, alone at 14 threads (3 h 53 min, 0 violations after nine
iterations), then fill, final report and GDS without the route repair
stage (record 14). Its timing is sign-off's on the extracted parasitics
(run 60), its DRC count the router's, and its cells and area are the
standard cells of the final database without fill and taps. Run 60 is the
walker's first sign-off on a final database, and run 61 a trial of the
route repair stage on a copy of it, whose figures are after repair with
placement estimates on the changed nets; its detailed route was stopped
in its first iteration. Run 62 repeats run 60 with the passing checks'
pending rows removed and ``--record``, which wrote ``runs/signoff.csv``
(generated by the sign-off command). Run 63 is the route repair stage on
run 53's detailed route in a session of its own, stopped at 30% of the
detailed route's first iteration; its DRC figure is the router's count
there (record 15). Run 64 is the top's clock tree with the walker branch
and trunk delay of record 15 on run 57's placement, with the views of the
routed walker; its figures are from before repair, and its repair cleared
hold with 5,490 buffers. Run 65 is the global route step on that tree
after the scan enable was buffered, with timing after its repair on the
route's estimate. Run 66 is the detailed route of run 65, stopped after
its third iteration by an interrupt that made the stage fail before it
saved the database; its DRC figure is the router's count after that
iteration. Run 67 is the top's detailed route of run 65's global route at 12
threads (2 h 39 min, 0 violations after seven iterations), then fill,
final report and GDS; its route repair hook stopped before repairing, and
its timing is the hook's extraction of the routed database, with the cell
area of the top's own standard cells. Run 68 is the walker's synthesis at
commit 7c19ef2 (packed waiter array, duplicate registers removed) with
sign-off's rtl, mutants and coverage checks on it. Run 69 is the top's
first sign-off, on run 67's database, with its DRC part cut off when the
machine stopped. Run 70 rebuilt the walker of commit 7c19ef2 to its
global route, and was lost with the machine before its figures were
recorded (record 16). Run 71 rebuilt the walker of commit 7c19ef2 from an
empty build to its detailed route (1 h 11 min at 12 threads); its timing
is the extraction of the routed walker before any repair. Run 72 is the
route repair hook on that route and the sign-off of the database it left,
whose DRC figure is the sign-off router check's count of markers where
the hook's extraction had dropped the router's patches. Run 73 is the
threshold voltage ECO on run 71's route, with its own extraction, and run
74 the sign-off of the final walker made from it (record 17). Run 75 is
the top of commit f057d69 from synthesis to its global route on run 71's
walker views, with timing after the route's repair; its detailed route
was stopped after 35 minutes when the machine ran out of memory, with the
walker's sign-off running beside it. Run 76 is its detailed route started
again alone (1 h 19 min at 10 threads), with timing from the extraction
that the ECO stage reads, run 77 the threshold voltage ECO on it, and run
78 the timing, logic and layout parts of sign-off on the final top, whose
hold figure is at the fast corner and whose DRC figure is the sign-off
router check's; its DRC deck did not finish (record 18).
Run 79 is the top's ``ir`` check on the final top of run 77 with the
supply sources written again for the built die (VDD 2.00%, VSS 1.88%).
Runs 80 to 83 are one ``make signoff`` on a clean clone of commit af707ba
(4 h 45 min, record 19): run 80 the walker's build to its final database,
with its figures from the ECO stage's extraction, run 81 the top's, run 82
the walker's sign-off and run 83 the top's, whose DRC figure is the
markers of the two rules that stock blocks do not break, found in 368 of
the die's 1,840 windows. Run 84 is the sign-off of run 81's top with
``--record`` on the checks that give the recorded figures.
Run 85 is a trial of a buffer repair with an incremental route on a copy
of run 71's detailed route; its hold figure is on the placement estimate
of the changed nets, and its DRC figure the router's count when its
second iteration ended (record 20).
Run 86 is the route repair's second trial, split into sessions, on a copy
of run 80's detailed route; its hold figure is on the placement estimate
of the changed nets, and its DRC figure the router's count after the first
pass of its second attempt, when it was stopped (record 21). Run 87 is the
walker rebuilt from its floorplan with the fixes of record 21 and signed
off beside the top's route; its figures are sign-off's, its overflow the
global route's and its DRC count the detailed route's. Run 88 is the top
with ``test_mode`` free in the flow, stopped after the tree, whose WNS is
the post-tree repair's first figure. Run 89 is the top rebuilt with the
test_mode net repaired after placement, at its global route (record 22),
and run 90 the same top routed to GDS and timed by the sign-off command's
slack, electrical, clock and drop checks alone; its DRC figure is the
detailed route's. Run 91 is the flat timing check on runs 87 and 90. Run
92 is the generation compare ECO copied into run 87's routed walker, up to
the database for its detailed route (record 23). Run 93 is the sign-off
DRC check of run 90's top, and run 94 the top rebuilt from run 89's
placement on run 87's walker views in every stage, timed by a part of the
sign-off command (record 25). Run 95 is the walker's route repair on run
87's detailed route, routed in full inside the kept guides, finished and
timed by a part of the sign-off command (record 25). Run 96 is the flat
timing check on runs 94 and 95 with the new walker budgets (record 25). Run 97 is
the shift mode of that check again, with every walker register clocked
(record 26). Run 98 is run 95's walker after threshold voltage swaps with
the SRAM setup uncertainty restored in the flow, timed by a part of the
sign-off command, and run 99 the same with its clock sink buffer in SLVT,
through the whole sign-off command but for the project's own checks
(record 26). Run 100 is the top's route repair on run 94, whose full route
ended with no violation but open nets and was not saved (record 26). Run
101 is the ECO's detailed route, stopped at 16 violations; its DRC
figure is the router's count (record 26). Run 102 is the flat timing
check on runs 94 and 99 (record 26). Runs 103 to 107 are the walker built
again from synthesis on a new machine, judged at global route, where the
WNS and hold are the step's own after its repair (record 27). Run 108 is
run 107 taken to GDS by ``make walker-final`` and through the whole
sign-off command (record 27). Run 109 is the top built again from
synthesis on run 108's views, stopped at global route, and run 110 a
detailed route of run 108's routed walker with nothing changed, which
stopped at DRT-1231 (record 27). Run 111 is the ECO's cones copied into
run 108's routed walker and proved, not routed, and run 112 run 109 again
from its floorplan with a slew margin of 20% (record 27). Run 113 is the walker
built again on the mended RTL of commit 27f4467, whose detailed route
stood at 7 to 11 violations for over 35 passes and ended with the session;
its WNS and hold are the global route's and its DRC figure the router's
count. Run 114 is the top's placement on run 113's early views. Run 115 is
the walker with the key macro's corner kept free, stopped by the detailed
placement check, and run 116 the same taken to GDS and through the whole
sign-off command; its cells are the final database's standard cells
without taps and fill. Run 117 is the top built again from run 114's
placement on run 116's routed walker views; its detailed route was in its
second pass when the machine was replaced, and its database was lost
(record 28). Run 118 is the ECO's cones copied into run 116's routed
walker and proved, not routed (record 28). Runs 119 to 122 are the
walker, the top and the ECO's cones built again from an empty build
folder on a new machine, and run 122 run 119's walker from its placement
with the port register clock delays counted from the mean of all
registers, stopped at global route (record 29). Run 120's detailed route
ended clean and its machine was replaced while its GDS was written; its
WNS and hold are the global route's. Run 123, the walker with a flow-only
slew limit, was stopped by the same replacement before it gave a figure.
Runs 124 to 127 were built again on the next machine: run 124 is the
walker with that clock delay change, taken through the whole sign-off
command, run 125 the top on its views, routed to GDS and timed by a part
of the sign-off command (DRC n/a: not run; the router ended with no
violation), run 126 the walker with a
flow-only fanout limit of 64 loads, stopped at global route, and run 127
the ECO's cones in run 124's routed walker, proved and not routed, and
run 128 flat timing across runs 125 and 124 (record 30).
Runs 129 to 134 are described in records 31 and 32. Run 135 is the walker
built from synthesis on the round-robin picker (commit 4c9db72); its
WNS, TNS and hold are the global route's and its DRC figure the router's
count when its detailed route was stopped in the 11th iteration. Run 136
is the top on run 135's views, routed and taken through the sign-off
command on the views of run 135's clock tree; its hold is the removal
miss, its DRC figure the router's count, and its DRC, LVS, power and IR
checks did not run without the walker's GDS. Runs 137 and 138 are run
135's placement with the clock gate delays of ``gated_skew.tcl``, stopped
at global route (record 33).
Run 139 is the walker built again on the flow of run 138; its WNS, TNS
and hold are the global route's and its DRC figure the router's count
when its detailed route was stopped after the 17th iteration. Run 140 is
the walker with the key macro's pin corner kept free, routed with no
violation and taken through the whole sign-off command. Runs 141 and 142
are the top on run 139's views with the new clock tree steps, stopped at
global route, where their hold is the flow's own, with its 32 ps early
margin on the AXI read inputs. Run 143 is the late ECO on run 140's
walker, stopped in its detailed route; its DRC figure is the router's
count after the first iteration (record 34).

2 Records
=========

The records are listed in the following table.

============================== =================================================
Record                         Decision
============================== =================================================
01_first_synthesis.rst         ``MSHR_COUNT`` 8 and 385-bit line buffers
02_walker_placement.rst        Walker outline, placed timing and congestion
03_top_placement.rst           Top outline and placed timing
04_function.rst                Bench figures, mutants and the own checks
05_walker_fences.rst           Channel fences withdrawn (failed attempt)
06_walker_corridor.rst         D3 at the inner end, a deeper walker and
                               repeaters in the corridor under D0 and D2
07_top_bands.rst               Top on the new walker; bus bands still full
08_top_m6_capacity.rst         M6 over the walkers at full capacity in the
                               top's global route
09_walker_route_clock.rst      Setup repair at placement, and repair on the
                               global route's parasitics
10_top_clock_route.rst         Top clock tree and global route; the fill
                               router's port register loses its clock gate
11_walker_rooms_tiles.rst      Walker clock tree built room by room, and
                               macro pin edges on router tile edges
12_walker_gatesim.rst          Walker sign-off before its routed view; the
                               bench no longer counts the first edge
13_top_walker_latency.rst      Top tree on the walker's real insertion delay:
                               walker pins balanced to the mean, north port
                               registers without clock gates, gated branches
                               late at the fast corner
14_walker_routed.rst           Walker routed to GDS with no violation, and
                               its first sign-off on a final database
15_top_clock_branch.rst        Walker pins on a clock branch of their own,
                               route repair inside the detailed route, the
                               top's first detailed route lost
16_top_routed.rst              Top routed to GDS and its first sign-off,
                               walker RTL change for the rtl check
17_walker_vt_eco.rst           Walker rebuilt, route repair replaced by a
                               threshold voltage ECO, walker sign-off with
                               routing, DRC and LVS passing
18_top_current_walker.rst      Top rebuilt and routed on the current
                               walker, its timing sign-off and flat timing
19_signoff_clean.rst           ``make signoff`` in one piece; top supply sources
20_walker_route_repair.rst     Buffer repair with an incremental route: not
                               yet part of the flow
21_closure_causes.rst          Causes of the sign-off misses traced, route
                               repair in sessions of its own, flat interface
                               paths, room for the late ECO
22_closure_rebuild.rst         Walker rebuilt with the fixes and signed off,
                               top rebuilt to GDS and its timing signed off
23_walker_eco_cones.rst        Generation compare cones copied into the
                               routed walker and proved, route not yet run
24_walker_ir.rst               One M5 strap pair over the walk state macro
                               for the walker's drop
25_repair_and_top_rebuild.rst  Top DRC clean, top rebuilt on consistent views,
                               route repair falls back to a full route in the
                               kept guides, clock sink buffers
26_walker_slack_top_repair.rst Walker slack closed by the SRAM setup
                               uncertainty fix; shift clocks in flat timing;
                               top route repair; ECO route stopped
27_clean_rebuild_sram_taps.rst Walker built again from synthesis: scan input
                               hold, SRAM clock taps ahead of their captures
28_rtl_mends_layout.rst        Both levels built again on the mended RTL; the
                               key macro's corner kept free of cells
29_new_machine_rebuild.rst     Both levels and the ECO's cones built again;
                               port register clock delays from the mean of all
                               registers
30_port_clocks_rebuild.rst     Walker port register skew closed at sign-off;
                               slew open on three nets; fanout limit not
                               adopted
31_queue_credits_rebuild.rst   Five queue credits; walker slew closed by a
                               35% margin; walker pin edge bound in the
                               views; corridor repeaters below the foot
32_retry_rebuild.rst           Blocked walk retry for the miss-bound figure;
                               corridor band of one row a net; walker clock
                               and setup ECO stage
33_round_robin_rebuild.rst     Round-robin picker; early clock gate branches
                               delayed at the gate; the top routed on the
                               current RTL; walker route not converged
34_key_corner_route.rst        Walker routed on the current RTL with the key
                               macro's pin corner kept free; top reset
                               synchronizer and clock leaves at the tree step
============================== =================================================

3 RTL freeze
============

The RTL is frozen at commit 054c23b. The walker's last RTL change is
9e26d60 and the top's is 054c23b (north port registers with data enables,
record 13). At freeze ``MSHR_COUNT`` is 8, synthesis gives 40,906 cells for
the walker (6,421 um2 without its SRAMs) and 32,752 for the top, and the
outline is 278.856 x 107.46 um for the walker and 795.96 x 227.34 um for
the die, derived in section 14.5 of the specification. A later RTL change
needs a reason from a report, a review finding or a failing test, named
in its commit.
