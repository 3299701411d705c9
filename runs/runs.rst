..
   ======================================================================
   runs.rst    table of the runs of both levels
   ======================================================================

###########
Run table
###########

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% derates, 10% on the memories and 33 ps setup
uncertainty; hold is the worse of SS and FF with 5 ps. Before the clock
tree the clocks are ideal. Figures that rest on the memories'
typical-only timing are estimates. The record of each run is named in
the last column.

=====  ========  =====  =============  ========  =========  ========  ========  ========  ====  ===========  ====================
Run    Level     COLS   Stage reached  WNS (ps)  TNS (ps)   Hold      Loop      Overflow  DRC   Cell area    Record
                                                            (ps)      (ps)                       (um2)
=====  ========  =====  =============  ========  =========  ========  ========  ========  ====  ===========  ====================
1      dpc_tile  2      placement      -193.2    -5,811     --        --        --        --    1,450.5      tile-placement
2      dpc_tile  3      placement      -192.0    -13,822    --        --        --        --    2,582.1      tile-timing
3      dpc_tile  3      placement      +54.1     0          --        --        --        --    3,545.4      tile-timing
4      dpc_tile  3      GDS            +169.1    0          +10.7     --        0         0     3,517        tile-route,
                                                                                                             tile-clock-tree
5      dpc_tile  3      sign-off       +179.4    0          +6.7      --        0         0     3,517        tile-signoff
6      dpc_tile  3      GDS            +163.8    0          +10.5     --        0         0     3,586.6      --
7      dpc       3      placement      +70.2     0          -6.2      --        --        --    2,291.5      dpc_flow
8      dpc       3      placement      +45.7     0          --        --        --        --    2,312.6      --
9      dpc_tile  3      GDS            +138.5    0          +11.1     --        0         0     3,569.5      --
10     dpc       3      GDS            +153.1    0          +13.7     --        0         0     2,423.3      dpc_clock_tree,
                                                                                                             dpc_route
11     dpc       3      sign-off       +166.0    0          +14.1     --        0         16    2,423.3      dpc_signoff
12     dpc       3      sign-off,      --        --         --        --        --        20    --           dpc_signoff
                        decks
13     dpc_tile  3      GDS            +167.7    0          +9.3      --        0         0     3,583.2      tile-drc
14     dpc       3      GDS            +150.4    0          +11.9     --        0         0     2,403.3      --
15     dpc       3      sign-off,      +162.9    0          +9.2      --        0         0     2,381.9      --
                        layout and
                        timing
16     dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      --
                        every check
17     dpc       3      GDS            +183.1    0          +10.0     --        0         0     2,415.9      dpc_signoff_full
18     dpc       3      sign-off,      --        --         --        --        --        --    --           dpc_signoff_full
                        electrical
                        and ir
19     dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      --
                        every check
20     dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      --
                        every check
21     dpc       3      sign-off,      +195.1    0          +9.6      --        0         0     2,394.6      dpc_signoff_full
                        every check
22     dpc       3      GDS            +152.7    0          +11.1     --        0         0     2,410.4      dpc_signoff_full
23     dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      --
                        every check
24     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      dpc_signoff_full
                        every check
25     dpc       3      GDS            +160.6    0          +10.8     --        0         0     --           dpc_signoff_full
26     dpc       3      sign-off,      +155.2    0          +9.8      --        0         311   --           dpc_signoff_full
                        every check
27     dpc       3      detailed       --        --         --        --        0         6     --           dpc_signoff_full
                        route
28     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        every check
29     dpc_tile  3      B0 ECO,        +171.8    0          +10.3     --        0         0     3,550.9      closure
       _b0              sign-off
30     dpc_b0    3      B0 ECO,        --        --         --        --        0         51    --           closure
                        sign-off,
                        routing
31     dpc_tile  3      B0 ECO,        --        --         --        --        0         1406  --           closure
       _b0              detailed
                        route
32     dpc_tile  3      B0 ECO,        +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              sign-off
33     dpc_b0    3      B0 ECO,        +148.2    0          +10.4     --        0         0     --           closure
                        sign-off,
                        timing and
                        routing
34     dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release
35     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release
36     dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release
37     dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release
38     dpc_tile  3      --release      +171.8    0          +7.5      --        0         0     3,538.2      closure
39     dpc       3      --release      +148.2    0          +11.4     --        0         0     2,389.1      closure
40     dpc_tile  3      --release      +171.8    0          +9.95     --        0         0     3,550.9      closure
       _b0
41     dpc_b0    3      --release      +148.2    0          +10.4     --        0         0     2,389.4      closure
42     dpc_tile  3      GDS            +79.0     0          +9.0      --        0         0     3,730.9      c0-grade
       _c0
43     dpc_tile  3      GDS            +67.6     0          +10.0     --        0         0     3,685.7      c0-grade
       _c0
44     dpc_tile  3      GDS            +44.8     0          +8.4      --        0         0     3,669.3      c0-grade
       _c0
45     dpc_c0    3      detailed       +36.0     0          +10.8     --        0         8     --           c0-grade
                        route
46     dpc_tile  3      sign-off,      +50.6     0          +6.5      --        0         0     3,624.3      c0-grade
       _c0              every check
47     dpc_c0    3      detailed       +26.5     0          +11.9     --        0         8     --           c0-grade
                        route
48     dpc_c0    3      detailed       --        --         --        --        0         40    --           c0-grade
                        route
49     dpc_c0    3      detailed       --        --         --        --        0         16    --           c0-grade
                        route
50     dpc_c0    3      GDS            +79.8     0          +9.7      --        0         0     2,632.3      c0-grade
51     dpc_c0    3      sign-off,      --        --         --        --        0         --    --           c0-grade
                        power and ir
52     dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      c0-grade
                        every check
53     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      c0-grade
                        every check
54     dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      c0-grade
       _c0              every check
55     dpc_tile  3      sign-off,      +171.8    0          +9.95     --        0         0     3,550.9      c0-grade
       _b0              every check
56     dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      c0-grade
                        every check
57     dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.1
58     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release 1.1
59     dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.1
60     dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      closure
                        release 1.1
61     dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.1
62     dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release 1.1
63     dpc_tile  3      --release      +50.4     0          +6.1      --        0         0     3,624.3      closure
       _c0
64     dpc_c0    3      --release      +88.7     0          +9.4      --        0         0     2,611.0      closure
65     dpc_tile  3      GDS            +44.5     0          +8.1      --        0         0     3,669.3      c0_band
       _c0
66     dpc_b1    3      GDS            +32.2     0          +11.6     --        0         0     --           b1_eco
67     dpc_b1    3      GDS            +14.5     0          +11.7     --        0         0     --           b1_eco
68     dpc_b1    3      GDS            +102.8    0          +11.8     --        0         0     2,396.2      b1_eco
69     dpc_b1    3      sign-off,      +106.2    0          +10.65    --        --        --    --           b1_eco
                        logic and
                        timing
70     dpc_b1    3      sign-off,      --        --         --        --        0         0     2,396.2      b1_eco
                        layout and
                        decks
71     dpc_b1    3      sign-off,      --        --         --        --        --        --    --           b1_bench
                        gate
                        simulation
72     dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.2
73     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release 1.2
74     dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.2
75     dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      closure
                        release 1.2
76     dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.2
77     dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release 1.2
78     dpc_b1    3      sign-off,      +106.2    0          +10.65    --        0         0     2,396.2      closure
                        release 1.2
79     dpc_b1    3      --release      +106.2    0          +10.65    --        0         0     2,396.2      closure
80     dpc_tile  3      GDS            +167.1    0          +10.2     --        0         0     --           b2_spares
       _b2
81     dpc_b2    3      GDS            +103.3    0          +12.0     --        0         0     --           b2_spares
82     dpc_b2    3      detailed       --        --         --        --        --        --    --           b2_spares
                        route
83     dpc_b2    3      GDS            +101.5    0          +11.9     --        0         0     --           b2_spares
84     dpc_b2    3      GDS            +103.9    0          +11.2     --        0         0     --           b2_spares
85     dpc_tile  3      sign-off       met       0          +9.02     --        0         0     3,586.9      b2_spares
       _b2
86     dpc_b2    3      sign-off,      met       0          met       --        --        --    --           b2_trial
       _trial           trial
87     dpc_b2    3      sign-off,      met       0          met       --        --        --    --           b2_trial
       _trial           trial
88     dpc_b2    3      sign-off,      +108.5    0          +11.2     --        --        --    --           b2_trial
       _trial           trial
89     dpc_tile  3      sign-off       +171.2    0          +9.29     --        0         0     3,587.2      b2_spares
       _b2
90     dpc_b2    3      sign-off       +108.9    0          +11.05    --        0         0     2,431.6      b2_spares
91     dpc_b2    3      sign-off,      +109.2    0          +11.05    --        --        --    --           b2_trial
       _trial           trial
92     dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.3
93     dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release 1.3
94     dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.3
95     dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      closure
                        release 1.3
96     dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.3
97     dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release 1.3
98     dpc_b1    3      sign-off,      +106.2    0          +10.65    --        0         0     2,396.2      closure
                        release 1.3
99     dpc_tile  3      sign-off,      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2              release 1.3
100    dpc_b2    3      sign-off,      +108.9    0          +11.05    --        0         0     2,431.6      closure
                        release 1.3
101    dpc_tile  3      --release      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2
102    dpc_b2    3      --release,     --        --         --        --        --        --    --           closure
                        cut off
103    dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.3
104    dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release 1.3
105    dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.3
106    dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      closure
                        release 1.3
107    dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.3
108    dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release 1.3
109    dpc_b1    3      sign-off,      +106.2    0          +10.65    --        0         0     2,396.2      closure
                        release 1.3
110    dpc_tile  3      sign-off,      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2              release 1.3
111    dpc_b2    3      sign-off,      +108.9    0          +11.05    --        0         0     2,431.6      closure
                        release 1.3
112    dpc_tile  3      --release      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2
113    dpc_b2    3      --release      +108.9    0          +11.05    --        0         0     2,431.6      closure
114    dpc_b3    3      sign-off,      --        --         --        --        --        --    --           b3_eco
                        four checks
115    dpc_b3    3      sign-off,      +104.9    0          +11.05    --        0         0     2,431.6      b3_eco
                        two failed
116    dpc_b3    3      sign-off,      +104.9    0          +11.05    --        0         0     2,431.6      b3_eco
                        --record
117    dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.4
118    dpc       3      sign-off,      +148.2    0          +11.4     --        0         0     2,389.1      closure
                        release 1.4
119    dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.4
120    dpc_c0    3      sign-off,      +88.7     0          +9.4      --        0         0     2,611.0      closure
                        release 1.4
121    dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.4
122    dpc_b0    3      sign-off,      +148.2    0          +10.4     --        0         0     2,389.4      closure
                        release 1.4
123    dpc_b1    3      sign-off,      +106.2    0          +10.65    --        0         0     2,396.2      closure
                        release 1.4
124    dpc_tile  3      sign-off,      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2              release 1.4
125    dpc_b2    3      sign-off,      +108.9    0          +11.05    --        0         0     2,431.6      closure
                        release 1.4
126    dpc_b3    3      sign-off,      --        --         --        --        --        --    --           closure
                        no sources
127    dpc_b3    3      sign-off,      +104.9    0          +11.05    --        0         0     2,431.6      closure
                        release 1.4
128    dpc_b3    3      --release      +104.9    0          +11.05    --        0         0     2,431.6      closure
129    dpc_b2    3      quick run      --        --         --        --        --        --    --           ring-stop-reset
130    dpc_b2    3      quick run      +41.4     0          +9.17     --        --        --    --           ring-stop-reset
131    dpc_b3    3      quick run      +38.4     0          +8.64     --        --        --    --           ring-stop-reset
132    dpc_tile  3      sign-off,      +171.8    0          +7.5      +255.4    0         0     3,538.2      closure
                        release 1.5
133    dpc       3      sign-off,      +168.2    0          +10.87    --        0         0     2,414.3      closure
                        release 1.5
134    dpc_tile  3      sign-off,      +50.4     0          +6.1      +139.1    0         0     3,624.3      closure
       _c0              release 1.5
135    dpc_tile  3      sign-off,      +171.8    0          +9.95     +255.4    0         0     3,550.9      closure
       _b0              release 1.5
136    dpc_tile  3      sign-off,      +171.2    0          +9.29     +254.5    0         0     3,587.2      closure
       _b2              release 1.5
137    dpc_c0    3      sign-off,      --        --         --        --        --        --    --           closure
                        killed
138    dpc_b0    3      sign-off,      --        --         --        --        --        --    --           closure
                        killed
139    dpc_b1    3      sign-off,      +44.9     0          +11.04    --        0         2     --           closure
                        failed
140    dpc_b2    3      sign-off,      +41.4     0          +9.17     --        0         0     --           closure
                        failed
141    dpc_b3    3      sign-off,      +38.4     0          +8.64     --        0         0     --           closure
                        failed
142    dpc_c0    3      sign-off,      +66.7     0          +12.03    --        0         0     2,628.4      closure
                        release 1.5
143    dpc_b0    3      sign-off,      +168.2    0          +11.02    --        0         2     2,415.4      closure
                        failed
144    dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      closure
                        stopped run
145    dpc       3      sign-off,      +168.2    0          +10.87    --        0         0     2,414.3      closure
                        stopped run
146    dpc_tile  3      sign-off,      +50.4     0          +6.1      --        0         0     3,624.3      closure
       _c0              stopped run
147    dpc_c0    3      sign-off,      +66.7     0          +12.03    --        0         0     2,628.4      closure
                        stopped run
148    dpc_tile  3      sign-off,      +171.8    0          +9.95     --        0         0     3,550.9      closure
       _b0              stopped run
149    dpc_b1    3      bench          --        --         --        --        --        --    --           ring-stop-reset
150    dpc_b1    3      bench          --        --         --        --        --        --    --           ring-stop-reset
151    dpc_b3    3      bench          --        --         --        --        --        --    --           ring-stop-reset
152    dpc_b0    3      routing        --        --         --        --        --        2     --           ring-stop-reset
153    dpc_b0    3      routing        --        --         --        --        --        0     --           ring-stop-reset
154    dpc_b0    3      routing        --        --         --        --        --        0     --           ring-stop-reset
155    dpc_b1    3      routing,       --        --         --        --        --        0     --           ring-stop-reset
                        frozen
156    dpc_b2    3      routing,       --        --         --        --        --        0     --           ring-stop-reset
                        frozen
157    dpc_b3    3      routing,       --        --         --        --        --        0     --           ring-stop-reset
                        frozen,
                        equiv, rtl
158    dpc_tile  3      sign-off,      +171.8    0          +7.5      --        0         0     3,538.2      closure
                        release 1.5
159    dpc       3      sign-off,      +168.2    0          +10.87    --        0         0     2,414.3      closure
                        release 1.5
160    dpc_tile  3      sign-off,      +50.4     0          +6.1      --        0         0     3,624.3      closure
       _c0              release 1.5
161    dpc_c0    3      sign-off,      +66.7     0          +12.03    --        0         0     2,628.4      closure
                        release 1.5
162    dpc_tile  3      sign-off,      +171.8    0          +9.95     --        0         0     3,550.9      closure
       _b0              release 1.5
163    dpc_b0    3      sign-off,      +168.2    0          +11.02    --        0         0     2,415.4      closure
                        release 1.5
164    dpc_b1    3      sign-off,      +42.2     0          +11.04    --        0         0     2,422.2      closure
                        release 1.5
165    dpc_tile  3      sign-off,      +171.2    0          +9.29     --        0         0     3,587.2      closure
       _b2              release 1.5
166    dpc_b2    3      sign-off,      +40.4     0          +9.17     --        0         0     2,457.8      closure
                        release 1.5
167    dpc_b3    3      sign-off,      +36.9     0          +8.63     --        0         0     2,457.8      closure
                        release 1.5
168    dpc_b3    3      --release      +36.9     0          +8.63     --        0         0     2,457.8      closure
=====  ========  =====  =============  ========  =========  ========  ========  ========  ====  ===========  ====================

Notes on the rows:

- Run 1 is the first placement of the tile at COLUMNS = 2 (commit
  9879594). Its product compressor missed the clock.
- Runs 2 and 3 place the tile at COLUMNS = 3 before and after the
  product stage and the drain were rebuilt in the RTL (commit 8630dca).
- Run 4 routes the tile (commit e510750). The hold figure is the FF
  corner of the flow's own extraction.
- Run 5 is the tile's fourth sign-off run on the netlist of run 4, which
  failed only structure (an unread ``test_mode`` port, since removed)
  and record. It read a design description made for the run, so it does
  not stand for the tree.
- Run 6 is the tile after ``test_mode`` was removed and the port buffers
  were kept apart from internal loads (commit 13e69d4).
- Runs 7 and 8 place the top with the routed tile's views (commit
  7e0c4cf, and 13e69d4 with the tile of run 6). Hold is not repaired
  before the tree.
- Run 9 is the tile after the third column's memories and the scale
  memory were given open core in front of their pins (commit b1780c8).
  Its floorplan check passes every item.
- Run 10 routes the top on the tile of run 9 (commit 38b7078). Hold
  buffers are 3.4% of cell area.
- Runs 11 and 12 are the top's sign-off runs on the layout of run 10,
  the first on the layout and timing groups, the second on DRC and LVS.
  Run 11 failed the shift mode's slack on paths from ``rst_n`` (since
  bounded as in functional mode), 16 routing markers at the tiles'
  ``scan_out[1]`` pins, and power and drop, whose workload run failed.
  Run 12 passed LVS and failed DRC rule M4.S.2 with 20 markers inside
  the tiles. Both read a design description made for the runs.
- Run 13 is the tile after the grid vias at the memory pin edges were
  taken out and the pins were given clean ends (commit 3b8df09). Its
  sign-off run on the layout, timing and deck groups passed
  every check that it ran.
- Run 14 routes the top on the tile of run 13 (commit c34b445), with
  hold buffers at 2.2% of cell area. The flat check of the
  top and its eight routed tiles passes both modes at SS and FF
  (functional setup +150.4 ps, hold +11.9 ps at FF).
- Run 15 is the top's sign-off run on the layout and timing groups, on
  the layout of run 14. Slack, clocks, routing, grid, power and the
  constraint checks pass. It fails electrical (37 scan-enable pins of
  the broadcast registers at 190 ps against 120 ps at SS) and the
  static drop (2.62% on VDD and 3.39% on VSS against the top's 2%,
  with 361 mW of estimated power).
- Run 16 is the tile's full sign-off run on the layout of run 13 and
  the RTL and bench of commit 40e8bcd. Every check passed but record,
  which has no row in ``runs/signoff.csv`` yet (27 passed, 6 not
  applicable). Coverage, mutants, gate simulation, DRC, LVS, power and
  drop passed in it.
- Run 17 routes the top after every slew repair was made to free the
  held test ports and the M8 and M9 mesh was widened (commit adc054d).
- Run 18 is the top's sign-off run on electrical and ir on run 17.
  Electrical passed. Its drop figure (0.46%) is void: it ran while the
  tile's own run was emptying its folder, and every tile counted with
  0 mW.
- Run 19 is the tile's full sign-off run with ``--record`` (commit
  adc054d), which wrote the tile's rows of ``runs/signoff.csv``. Every
  check passed but record, which failed only on its row in
  ``signoff/pending``.
- Run 20 is the tile's full sign-off run of commit 52a3ebb, the first
  ``SIGNOFF PASS`` of the tile.
- Run 21 is the top's first sign-off run on every check (commit
  52a3ebb). It failed gatesim (the tile's hazard assertions fired from
  a random start before the reset reached the tiles) and record (no
  row yet), and the drop stayed open at 2.14% (VDD) and 2.91% (VSS).
- Run 22 routes the top with the M7 straps over the tiles at half the
  pitch (commit 8be9ba9). Setup at SS fell by 30 ps against run 17, and
  stays 153 ps above the target.
- Run 23 is the tile's full sign-off run of commit 8be9ba9, with the
  tile's landings at the new pitch: ``SIGNOFF PASS``, drop 0.77%.
- Run 24 is the top's sign-off run on every check with ``--record`` on
  the layout of run 22 and the tile of run 23 (commit 8be9ba9), which
  wrote the top's rows of ``runs/signoff.csv``. Verdict ``SIGNOFF OPEN``:
  28 checks passed, and the drop stays open at 2.03% on VSS (VDD 1.93%).
- Runs 25 and 26 route and sign off the top with its M7 straps over the
  tiles at 1.0 um (commit 02a4394). The drop passed (1.70% and 1.82%),
  but DRC failed on M7's greatest width of 0.64 um (311 markers).
- Run 27 tried a second pair of M7 straps over the tiles. Detailed
  routing ended with 6 shorts on M6 at the tiles' pin edges. The
  settings of runs 25 to 27 were taken back, and the tree builds the
  layout of run 22 again.
- Run 28 is the top's sign-off run on every check at the final drop
  split of 0.9% and 2.1% (commit 5aa1c75, the layout of run 24). Only
  the open item of the old split failed, since nothing failed under it.
- Runs 29 to 33 are the two rounds of the B0 ECO (commits e881bd7 and
  92f9fbb). Hold is the worst at FF with B0's 10 ps uncertainty. Run 30
  failed routing against the B0 tile's abstract, and run 31 is a band
  kept clear along the tile's pin edge, which the router could not meet.
  Runs 32 and 33 hold the ports' nets. Run 33 ran the timing, frozen and
  routing checks only.
- From run 32 on, the loop column is the worst setup slack at SS in the
  functional mode of the accumulator's carry-save loop in the tile, from
  the project's routed check.
- Runs 34 to 37 are the sign-off runs of ``make signoff`` with
  ``--record``, run once, whole, in a fresh clone of commit dccdfef with
  an empty build folder. Runs 38 to 41 are ``signoff run --release`` on
  each configuration in the same clone, each into a folder of its own.
- Runs 42 to 56 are the first runs of the C0 grade at the 1.000 ns
  clock (run record "C0, the 1.0 GHz grade, first runs"). Runs 42 to 44
  set the slew margin of the C0 tile (30%, 10% and 7%, the last at
  commit f58e8e8), with the router's extraction. Runs 45 and 47 to 49
  stopped in detailed routing at the tiles' pin edge, and run 50 routed
  the C0 top with the tile's pin band (commit 7e4c542). Run 46 is the
  C0 tile's first sign-off run, which failed only ``record``. Run 51's
  drop is void, since the tile's report stood for another layout. Runs
  52, 53 and 55 sign off A0 and the B0 tile again with the same command
  version, and runs 54 and 56 are the first whole C0 runs, with
  ``--record``, both ``SIGNOFF PASS``. The loop column of C0 is the
  tile's carry-save loop by the routed check.
- Runs 57 to 62 are the sign-off runs of ``make signoff`` with
  ``--record`` for release 1.1, run once, whole, in a fresh clone of
  commit 244e159 with an empty build folder. Runs 63 and 64 are
  ``signoff run --release`` on the two C0 configurations in the same
  clone, each into a folder of its own. The figures of A0 and B0 are
  those of runs 34 to 37.
- Run 65 redoes the C0 tile's finish and stream stages on the routed
  database of release 1.1 after the pin band came to be removed by its
  box (commit 6630eac). Its DEF, netlist, GDS and views are those of
  the release byte for byte. Overflow and DRC are the release's routing.
- Runs 66 to 68 are the B1 ECO on B0's routed top, timed by the
  router's extraction with B0's constraints (hold at FF with 10 ps).
  Runs 66 (commit 8f9ed82) and 67 failed on transition (308.8 and
  456.2 ps), because the compare's gates stood far from the port
  register. Run 67's placement was tried and not kept. Run 68 (commit
  a2f873a) places the new cells between their drivers and loads and
  repairs the new nets' slew, with 73 cells added and one removed.
- Runs 69 to 71 are partial sign-off runs of B1 on the layout of run 68.
  Run 69 passed the logic and timing groups but for ``frozen``, which
  failed only on the three new flops and the removed gate, and those
  became the configuration's exceptions. Run 70 passed the layout and
  deck groups. Run 71 passed the gate simulation of B1's bench on the
  routed netlist, after a first function run had read copies of the
  bench older than its patch.
- Runs 72 to 78 are the sign-off runs of ``make signoff`` with
  ``--record`` for release 1.2, run once, whole, in a fresh clone of
  commit 0131975 with an empty build folder (175 minutes). Run 79 is
  ``signoff run --release`` on ``dpc_b1`` in the same clone. A0, B0 and
  C0 wrote the figures of release 1.1 to ``runs/signoff.csv`` unchanged,
  and their DEF, netlist, GDS, parasitics and views are those of the
  release 1.1 build byte for byte.
- Runs 80 to 84 are B2's spare ECO on B0's routed tile and B1's routed
  top, timed by the router's extraction (hold at FF with 10 ps). Run 80
  (commit 57e0fae) and run 81 used the router's own incremental route,
  which moved the wires of 24 and 263 nets that the ECO had not touched.
  Run 82 (commit 57dc77d) held every other net as fixed wire, and the top
  stopped in detailed routing with 103 spare pins shut in. Runs 83 and 84
  left the nets over the spares free and moved the spares to the free
  sites under the fewest start nets.
- Run 85 is the sign-off run of the tile of commit 57dc77d. It passed
  every check but ``record``, since it ran without ``--record``.
- Runs 86 to 88 are the metal-only trial's own sign-off runs (frozen with
  the base layers kept, parasitics, slack, electrical) on copies of B2's
  top. Run 86 failed on transition at B1's ``eco_b1_12/C`` and at a spare
  flop's scan link of B2 itself, run 87 by 0.03 ps at a port register
  flop, and run 88 passed.
- Runs 89 to 91 are on the final B2 levels of commit b27df3e. Run 89 is
  the tile's whole sign-off run with ``--record``, ``SIGNOFF PASS``. Run
  90 is the top's whole run, which passed every check but ``power``,
  ``ir``, ``levels`` and ``record``, because run 89 emptied the tile's
  report folder while it ran, and it had no ``--record``. Run 91 is the
  trial on the final top, which passed.
- Runs 92 to 100 are the sign-off runs of ``make signoff`` with
  ``--record`` of a first release run of release 1.3, run once, whole,
  in a fresh clone of commit 8aa8bad with an empty build folder; every
  step passed in 221 minutes. Run 101 is ``signoff run --release`` on
  ``dpc_tile_b2`` in the same clone, which passed. A0, B0, C0 and B1
  wrote the figures of release 1.2 to ``runs/signoff.csv`` unchanged,
  and their DEF, netlist, GDS, parasitics and views are those of the
  release 1.2 build byte for byte. The B2 levels of that run are those
  of runs 89 and 90 byte for byte. Run 102, ``--release`` on
  ``dpc_b2``, was cut off by a machine shutdown and gave no verdict, and
  the build folder was lost with it. An earlier attempt from commit
  7423bf0 was stopped in its third stage, because a bad case of the
  spare check (a removed cluster) picked its cluster by the scan-link
  repeaters, so its step would have failed; the case was fixed in
  commit 8aa8bad.
- Runs 103 to 111 are the release run of release 1.3: ``make signoff
  THREADS=8 SIGNOFF_FLAGS=--record`` once, whole, in a fresh clone of
  commit 61a7c4c, which holds the build inputs of 8aa8bad and differs
  only in documents and run records, with an empty build folder, on a
  machine of 15 cores. Its 20 steps passed in 102 minutes. Runs 112 and
  113 are ``signoff run --release`` on ``dpc_tile_b2`` and ``dpc_b2`` in
  the same clone, side by side, each into a folder of its own; both gave
  ``SIGNOFF PASS`` with the record check passed (26 and 27 items). No
  figure in ``runs/signoff.csv`` changed. The hand-off manifests of the
  run stand in ``runs/manifests/release-1.3/``. The run was not
  compared byte for byte with earlier builds, whose files were lost; a
  CI build of the same commit in a second clone gave the A0 tile's
  routed DEF and netlist byte for byte as this run.
- Runs 114 to 116 are the sign-off runs of B3 in the build folder of its
  development, on B2 rebuilt from the sources and held to release 1.3's
  manifest. Run 114 ran ``equiv``, ``rtl``, ``frozen`` and
  ``crossings`` on the first routed mapping, which all passed. Run 115
  ran every check on the final mapping and failed only the design check
  (13 bench runs, at most 12) and the record check (no row yet). Run 116,
  after the bench moved its NaN tests into the overflow run
  (``+test=flags``), passed with ``--record`` and wrote B3's row to
  ``runs/signoff.csv`` (run record "B3, the metal-only ECO on B2").
- Runs 117 to 126 are the sign-off runs of ``make signoff THREADS=8
  SIGNOFF_FLAGS=--record`` of release 1.4, run once, whole, in a fresh
  clone of commit c775d62 with an empty build folder. 21 of its 22 steps
  passed in 147 minutes. Run 126, B3's, stopped at every check that
  reads B3's patched sources or their synthesis, because the build did
  not make them: B3's ECO needs neither, and in development they had
  been made by hand. Commit fad28cb makes them in B3's top build and
  changes nothing else that the build reads. The clone was brought to
  fad28cb, ``make b3-top`` made the sources and the reference netlist
  without redoing a stage, and run 127 passed with ``--record`` and
  wrote B3's figures unchanged. Run 128 is ``signoff run --release`` on
  ``dpc_b3`` in the same clone. The own checks of all six revisions,
  the hand-off views and the comparison of A0 to B2 with release 1.3's
  manifests passed in the same run, before the fix. The manifests stand
  in ``runs/manifests/release-1.4/``.
- Runs 129 to 131 are quick runs (``parasitics``, ``slack`` and
  ``electrical``) of the development build of release 1.5, after the
  ring stop's change. Run 129 on B2's top failed electrical: ten pins of
  one scan-enable leaf at 91.1 ps, from a spare flop 33 um from its chain
  neighbour. Run 130 passed after the spine's far spare flops took the
  nearest flop's scan enable, with ``frozen`` too. Run 131 on B3, mapped
  again onto that B2, passed ``equiv``, ``rtl``, ``frozen``,
  ``crossings``, ``electrical`` and ``slack``. The run record is "Ring
  stop held from the fall of rst_n".
- Runs 132 to 138 are the sign-off runs of release 1.5's ``make signoff``
  with ``--record`` in a fresh clone of commit c174b09. Runs 132 to 136
  passed. Runs 137 (C0's top) and 138 (B0's top) were killed by the
  machine's memory limit, with three top runs and a tile run side by
  side, after every check that had ended passed. Each such run is
  started again with at most two top runs at once.
- Run 139 is B1's top in the same release clone, which failed frozen
  (the removed gate's exception named its release 1.4 name), bench and
  gatesim (B1's overflow run, one set of OVERFLOW against its clear),
  and routing (two M6 spacing markers against ``u_tile_1``). Its other
  checks passed. The failures stand in ``signoff/pending``.
- Run 140 is B2's top in the same release clone. It failed bench and
  gatesim on B1's overflow run, as run 139, and coverage and mutants,
  which need every bench run to pass. Routing and its other checks
  passed. The failures stand in ``signoff/pending``.
- Run 141 is B3's top in the same release clone, with B3's bench patch
  of c174b09. It failed the locked bench's new pulse run, which did not
  expect NAN after a CODE3 row in B3, and gatesim, coverage and mutants
  with it. Routing, frozen, equivalence, electrical, slack and its other
  checks passed. The patch now expects NAN there.
- Runs 142 and 143 run C0's and B0's tops again in the same clone, with
  at most two top runs at once. C0's passed. B0's failed only routing,
  on the two M6 spacing markers of run 139, so they come from B0's hold
  ECO routing, which B1 keeps. The row stands in ``signoff/pending``.
- Runs 144 to 148 are a second release run, ``make signoff`` with
  ``--record`` in a fresh clone of commit 9760bac, stopped after its
  third stage to take the two mends below. Its A0, C0 and B0 tile and
  A0 and C0 top runs passed with the figures of runs 132 to 136 and 142.
- Runs 149 to 151 run the bench alone (``--only bench``) in the
  development build. Run 149 gave B1's overflow failure of run 139 on
  commit 9760bac; runs 150 and 151 passed B1's bench (15 runs) and B3's
  (16 runs) after B1's bench took the time into a real before scaling it
  (commit 8e17785). The run record "Ring stop held from the fall of
  rst_n", section 5, gives the cause.
- Runs 152 and 153 run the routing check alone on the B0 top: run 152 on
  the stopped release run's build, with the two M6 markers of run 143,
  and run 153 on a development ECO of the B0 top that routes against the
  B0 tile's abstract, with none.
- Runs 154 to 157 run the routing check on the tops of B0 to B3 of a
  build of commit aaa44fe, with ``frozen`` on B1 to B3 and ``equiv`` and
  ``rtl`` on B3, before the release run. Each check passed.
- Runs 158 to 167 are release 1.5's release run, ``make signoff`` with
  ``--record`` run whole in a fresh clone of commit 7fbe68e with an
  empty build folder (164 minutes). Every configuration passed. The
  same run's own checks of B3 failed two steps on expectation files that
  did not list the new pulse run, and passed in the same clone at commit
  abd40ed, which lists it.
- Run 168 is ``signoff run signoff/dpc_b3.toml --release`` in the same
  clone, at commit af5e82a, whose run record figures are those of the
  release run.
