Runs
====

Each row is a run that decided something. Slack is at the slow corner in mode func, hold at the fast corner; "sign-off" figures come from the ``signoff`` command, the others from the layout tool's own timing. Cell area and utilization are in each record. The commit is the one whose sources made the layout.

==== ================= =============================================== ================================= ============================ ============== ========== ========= =========== ========================
Run  Commit            What                                            Stage reached                     WNS (ns)                     TNS (ns)       Hold (ns)  Overflow  DRC         Record
==== ================= =============================================== ================================= ============================ ============== ========== ========= =========== ========================
1    (pre 30d4003)     first synthesis, MODES = 8                      synthesis                         -1.107 ideal                 -722.8         n/a        n/a       n/a         r01_first_synthesis.rst
2    30d4003, 393b2ca  first full flow                                 GDS                               +0.532 sign-off              0              +0.067     none      0           r02_first_layout.rst
3    as run 2          first whole sign-off                            sign-off, FAIL                    +0.532                       0              +0.067     none      0           r03_first_signoff.rst
4    4195869           fanout fixes, current layout                    GDS                               -0.177 placed, +0.325 final  -0.580 placed  +0.091     none      0           r04_fanout.rst
5    4195869           whole sign-off on run 4                         timing group, then out of memory  all slack items pass         0              pass       none      n/a         r05_current_signoff.rst
6    fa1b93c           power and IR on run 4                           sign-off, PASS                    n/a                          n/a            n/a        n/a       n/a         r05_current_signoff.rst
7    fa1b93c           CI's layout from a clean checkout               GDS and layout checks             +0.208 sign-off              0              +0.068     none      n/a         r05_current_signoff.rst
8    fa1b93c           gatesim, routing, LVS, antenna, goals on run 4  sign-off, 4 checks pass           n/a                          n/a            n/a        none      0           r05_current_signoff.rst
9    750195c           outline at 62% from the frozen netlist          GDS                               -0.362 placed, +0.481 final  -4.369 placed  +0.074     none      0           r06_outline.rst
10   09e60c5           rebuild and whole sign-off, frozen outline      sign-off, all but record pass     +0.151 sign-off              0              +0.055     none      0           r07_frozen_signoff.rst
11   09e60c5           ECO round on run 10's database                  ECO, routed                       +0.487 flow                  0              +0.074     none      0           r07_frozen_signoff.rst
12   09e60c5           spacing rule on every tree net                  detailed route, stopped           n/a                          n/a            n/a        none      10,905      r08_reset_tree.rst
13   09e60c5           spacing rule on the reset tree                  GDS                               +0.323 final                 0              +0.075     none      0           r08_reset_tree.rst
14   09e60c5           tree leaves moved to their flops                GDS                               +0.418 final                 0              +0.089     none      0           r08_reset_tree.rst
15   09e60c5           every tree buffer moved to its loads            GDS                               +0.143 sign-off              0              +0.060     none      0           r08_reset_tree.rst
16   6ae8c5b           rebuild and whole sign-off, centered trees      sign-off, PASS                    +0.143 sign-off              0              +0.060     none      0           r09_signoff_pass.rst
17   f555f7a           CI script on a clean clone, empty HOME          CI, pass in 25 minutes            +0.143 sign-off              0              +0.060     none      0           r09_signoff_pass.rst
18   6ae8c5b           stricter antenna deck on run 16's GDS           probe, no marker                  n/a                          n/a            n/a        n/a       n/a         r09_signoff_pass.rst
19   c75bc82           upper tree branches span-limited, trunk         GDS                               +0.441 flow                  0              +0.071     none      0           r10_reset_tree_rebuilt.rst
                       repeaters
20   c75bc82           trees built again after the timed placement     GDS, not taken                    +0.189 flow                  0              +0.074     none      0           r10_reset_tree_rebuilt.rst
21   c75bc82           as 20, the same two trees only                  GDS, sign-off slack only          +0.520 sign-off              0              +0.069     none      0           r10_reset_tree_rebuilt.rst
22   122c11e           rebuild and whole sign-off, rebuilt trees       sign-off, PASS                    +0.520 sign-off              0              +0.069     none      0           r10_reset_tree_rebuilt.rst
23   122c11e           CI script on a clean clone, empty HOME          CI, pass in 29 minutes            +0.520 sign-off              0              +0.069     none      0           r10_reset_tree_rebuilt.rst
24   122c11e           stricter antenna deck on run 22's GDS           probe, no marker                  n/a                          n/a            n/a        n/a       n/a         r10_reset_tree_rebuilt.rst
25   d0c1dd9           clock gates in five more units, old tree        GDS, function, crossing, power    +0.786 flow                  0              +0.077     none      0           r11_clock_gating_and_skew.rst
26   9f5c626           SRAM lead built by the tree, wide clock rule;   GDS, sign-off slack and clocks    +0.546 sign-off              0              +0.067     none      0           r11_clock_gating_and_skew.rst
                       five trials
27   4a3fa71           run 26's tree on the gated RTL                  GDS                               +0.757 flow                  0              +0.077     none      0           r11_clock_gating_and_skew.rst
28   4a3fa71           CI script on a clean clone, empty HOME          CI, FAIL at the fanout check      n/a                          n/a            n/a        n/a       n/a         r11_clock_gating_and_skew.rst
29   fd96d67           rebuild and whole sign-off                      sign-off, PASS                    +0.436 sign-off              0              +0.073     none      0           r11_clock_gating_and_skew.rst
30   94e5ee8           CI script on a clean clone, empty HOME          CI, pass in 22 minutes            +0.646 flow                  0              +0.081     none      0           r11_clock_gating_and_skew.rst
31   fd96d67           three clock trees, 0.15 ns skew bound best      GDS                               +0.524 flow                  0              +0.083     none      0           r11_clock_gating_and_skew.rst
32   ae07cc5           rebuild and whole sign-off                      sign-off, PASS                    +0.385 sign-off              0              +0.073     none      0           r11_clock_gating_and_skew.rst
33   ae07cc5           CI script on a clean clone, empty HOME          CI, pass in 23 minutes            +0.524 flow                  0              +0.083     none      0           r11_clock_gating_and_skew.rst
34   ae07cc5           CI script on a clean clone of 7b6c5a3           CI, pass in 21 minutes            +0.524 flow                  0              +0.083     none      0           r11_clock_gating_and_skew.rst
35   ae07cc5           stricter antenna deck on run 32's GDS           probe, no marker                  n/a                          n/a            n/a        n/a       n/a         r11_clock_gating_and_skew.rst
36   ae07cc5           make signoff, clean clone of d96ca28            sign-off, PASS in 72 minutes      +0.385 sign-off              0              +0.073     none      0           r12_hand_off_views.rst
37   9577b8b           input buffers at their pins, views checked      GDS, sign-off slack, electrical   +0.445 sign-off              0              +0.068     none      0           r12_hand_off_views.rst
38   7c42970           CI script on a clean clone, empty HOME          CI, pass in 28 minutes            +0.698 flow                  0              +0.081     none      0           r12_hand_off_views.rst
39   7c42970           rebuild and whole sign-off, recorded            sign-off, PASS                    +0.445 sign-off              0              +0.068     none      0           r12_hand_off_views.rst
40   7c42970           make signoff --release, clean clone of 1b5ad6c  sign-off, PASS in 37 minutes      +0.445 sign-off              0              +0.068     none      0           r12_hand_off_views.rst
41   7c42970           CI script on a clean clone of 1b5ad6c           CI, pass in 32 minutes            +0.698 flow                  0              +0.081     none      0           r12_hand_off_views.rst
42   7c42970           stricter antenna deck on run 39's GDS           probe, no marker                  n/a                          n/a            n/a        n/a       n/a         r12_hand_off_views.rst
43   7c42970           CI script on a clean clone of 18e3bf1           CI, pass in 34 minutes            +0.698 flow                  0              +0.081     none      0           r12_hand_off_views.rst
44   7c42970           crosstalk of the two flagged reset-tree nets    probe, peaks 4.9% and 8.0% of     n/a                          n/a            n/a        n/a       n/a         r13_release_1_1.rst
                       on the 1.0 layout                               the supply, no fix
45   4289dbc           make signoff --record, 1.0 part                 27 checks pass, stopped in the    +0.445 sign-off              0              +0.068     none      n/a         r13_release_1_1.rst
                                                                       extra DRC rules
46   bd6b308           CI script on a clean clone of 08c772a, with     CI, pass in 12 minutes            +0.448 sign-off (ECO)        0              +0.068     none      0           r13_release_1_1.rst
                       the ECO
47   bd6b308           ECO sign-off, every check but DRC, recorded     sign-off, 29 checks pass          +0.448 sign-off              0              +0.068     none      n/a         r13_release_1_1.rst
48   bd6b308           make signoff --release, clean clone of f8b3d1f  sign-off, PASS on both            +0.448 sign-off              0              +0.068     none      0           r13_release_1_1.rst
                                                                       configurations
49   bd6b308           CI script on a clean clone of 1ac97a4           CI, pass in 13 minutes            +0.448 sign-off (ECO)        0              +0.068     none      0           r13_release_1_1.rst
50   bd6b308           the kit's extra DRC rules on the ECO's GDS      DRC, pass in 92 minutes           n/a                          n/a            n/a        n/a       0           r13_release_1_1.rst
51   8895026           1.0 and 1.1 rebuilt on a clean clone, before    released DEFs equal runs 47, 48   n/a                          n/a            n/a        n/a       n/a         r14_derivative.rst
                       the derivative's layout
52   079b1cc           derivative: first layout, trial netlist, layout sign-off, 19 checks pass;         +0.684 sign-off              0              +0.066     none      0           r14_derivative.rst
                       and timing sign-off with extra DRC rules        structure and goals fail
53   3827eca           derivative: the bridge's fanout fix             GDS                               +0.706 flow                  0              +0.092     none      0           r14_derivative.rst
54   8180044           derivative: raw-frame registers at the edges    layout sign-off, 19 checks pass   +0.669 sign-off              0              +0.076     none      n/a         r14_derivative.rst
55   5b4e632           derivative: input buffers kept, frozen layout;  sign-off, 28 checks pass, all     +0.553 sign-off              0              +0.071     none      n/a         r14_derivative.rst
                       every check but DRC, recorded                   but DRC
56   5b4e632           derivative: DRC with the extra rules on run     DRC, pass in 58 minutes           n/a                          n/a            n/a        n/a       0           r14_derivative.rst
                       55's GDS
57   5b4e632           make signoff --release, clean clone of c3524d7  sign-off, PASS on all three       +0.553 sign-off (m3)         0              +0.071     none      0           r14_derivative.rst
                                                                       configurations in 127 minutes
58   5b4e632           CI script on a clean clone of c3524d7, with     CI, pass in 18 minutes            +0.718 flow (m3)             0              +0.076     none      0           r14_derivative.rst
                       the derivative
59   5b4e632           CI script on a clean clone of f47945f, which    CI, pass in 14 minutes            +0.718 flow (m3)             0              +0.076     none      0           r14_derivative.rst
                       records run 57
60   as run 57         1.0, 1.1 and 1.2 rebuilt on this machine,       released DEFs of 1.0, 1.1 equal   n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
                       scripts of release 1.2                          runs 47, 48
61   before b3e8ffc    speed grade trial: 1.1 sources at 7.0 ns in the placement, 976 failing endpoints  -1.058 placed                -436.1 placed  -0.633     n/a       n/a         r15_speed_grade.rst
                       1.1 floorplan
62   before b3e8ffc    speed grade: patched RTL, first floorplan boxes detailed route, stopped           -2.080 global route          -85.2          -0.577     8,156     702         r15_speed_grade.rst
63   b3e8ffc           exit box deeper, slope outputs under the slope  GDS                               +0.138 flow                  0              +0.084     none      0           r15_speed_grade.rst
                       bank
64   b3e8ffc           speed grade function checks; bench with window- bench: host_traffic fails; passes n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
                       close dating in a copy                          in the copy
65   b3e8ffc           1.0, 1.1 and 1.2 rebuilt with the speed grade's released DEFs of 1.0, 1.1 equal;  n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
                       script changes                                  1.2 hash kept
66   b3e8ffc           coverage and mutants of the speed grade         both stop on host_traffic         n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
67   b3e8ffc           whole sign-off on run 63                        stopped in DRC; 39 of 39 slack    +0.138 flow                  0              +0.084     none      n/a         r15_speed_grade.rst
                                                                       items
68   b3e8ffc           own checks on run 63                            fanout fails: band-open flag 37   n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
                                                                       loads
69   82f8ed5           five copies of the band-open flag               GDS                               +0.146 flow                  0              +0.086     none      0           r15_speed_grade.rst
70   f549a4a           whole sign-off on run 69                        stopped after timing; func setup  -0.187 sign-off              -0.292         +0.087     none      n/a         r15_speed_grade.rst
                                                                       fails
72   f549a4a           CI script on a clean clone                      CI, pass in 18 minutes            +0.146 flow (143)            0              +0.086     none      0           r15_speed_grade.rst
73   dd92a11           last repair round on sign-off's parasitics      GDS                               +0.146 flow                  0              +0.086     none      0           r15_speed_grade.rst
74   dd92a11           slack and electrical sign-off on run 73         sign-off, 2 checks pass           +0.146 sign-off              0              +0.087     none      n/a         r15_speed_grade.rst
75   dd92a11           whole sign-off on run 73, release bars          25 pass; bench items and record   +0.146 sign-off              0              +0.087     none      0           r15_speed_grade.rst
                                                                       fail
76   a4beb8b           own checks and their tests on run 73            pass after two test fixes         n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
77   a4beb8b           1.1's bench with window-close dating in a copy, pass                              n/a                          n/a            n/a        n/a       n/a         r15_speed_grade.rst
                       host_traffic on 1.1
78   d7d1009           speed grade's figures recorded; a release run   17 figures recorded               +0.146 sign-off              0              +0.087     none      n/a         r15_speed_grade.rst
                       with --record refused first
79   9d87e03           make signoff --release, clean clone of 9d87e03, released DEFs equal; 1.0, 1.1,    +0.146 sign-off (143)        0              +0.087     none      0           r15_speed_grade.rst
                       sign-offs two at a time                         1.2 sign-offs killed (memory);
                                                                       1.3 fails on open items
80   d4c0bcf           CI script on a clean clone of d4c0bcf           CI, pass in 18 minutes            +0.146 flow (143)            0              +0.086     none      0           r15_speed_grade.rst
81   9d87e03           1.1 sign-off alone in run 79's clone, release   sign-off, PASS                    +0.448 sign-off              0              +0.068     none      0           r15_speed_grade.rst
                       bars
82   9d87e03           1.2 sign-off alone in run 79's clone, release   sign-off, PASS                    +0.553 sign-off              0              +0.071     none      0           r15_speed_grade.rst
                       bars
83   dd92a11           speed grade rebuilt after the lock's bench      final DEF equal to runs 73 and 79 +0.146 flow (143)            0              +0.086     none      0           r16_release_1_3_1.rst
                       correction
84   fdfa2b8           function checks of 1.0, 1.1 and 1.2 on the      all pass                          n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                       corrected bench
85   fdfa2b8           speed grade's function and gate-level checks on all pass; mutants 28 of 30, 19 of n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                       the corrected bench                             20
86   fdfa2b8           speed grade's mutants, seeds 1 and 2            27 of 30 and 25 of 30             n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
87   fdfa2b8           default mutant 7 by hand; bench with even-      survives the locked bench, caught n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                       column reads in a copy                          by the copy
88   77f530a           make signoff-speed, release bars                sign-off, PASS                    +0.146 sign-off              0              +0.087     none      0           r16_release_1_3_1.rst
89   77f530a           speed grade's figures recorded                  17 figures, unchanged             +0.146 sign-off              0              +0.087     none      n/a         r16_release_1_3_1.rst
90   77f530a           the kit's extra DRC rules on the speed grade's  DRC, pass in 57 minutes           n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                       GDS
91   fdfa2b8           survivors of seeds 1 and 2 by hand; the same    five need a bench change; same    n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                       seeds on 1.1                                    survivors on 1.1
92   77f530a           bench change for the five survivors, in copies  passes on 1.0, 1.1, 1.3; fails on n/a                          n/a            n/a        n/a       n/a         r16_release_1_3_1.rst
                                                                       each mutant
93   6854b77           make signoff --release, clean clone of 6854b77  four sign-offs PASS in 100 min    +0.146 sign-off (143)        0              +0.087     none      0           r16_release_1_3_1.rst
94   6854b77           CI script on a clean clone of 6854b77           CI, pass in 15 minutes            +0.146 flow (143)            0              +0.086     none      0           r16_release_1_3_1.rst
95   0de06d0           CI script on a clean clone of 0de06d0           CI, pass in 11 minutes            +0.146 flow (143)            0              +0.086     none      0           r16_release_1_3_1.rst
96   d536abe           block laid out anew from release 1.4's sources  GDS                               +0.697 flow                  0              +0.082     none      0           r17_release_1_4.rst
97   d536abe           speed grade laid out anew                       GDS                               +0.169 flow                  0              +0.071     none      0           r17_release_1_4.rst
98   d536abe           derivative laid out anew                        GDS                               +0.703 flow                  0              +0.087     none      0           r17_release_1_4.rst
99   (pre 669dc6c)     whole sign-off of the block, with the sweeps as layout and timing pass; function  +0.551 sign-off              0              +0.067     none      n/a         r17_release_1_4.rst
                       runs of their own; stopped in the extra DRC     checks fail on 14 runs
100  d536abe           derivative's function checks                    all pass; mutants 29 of 30, 18 of n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       20
101  d536abe           speed grade's function checks                   all pass; mutants 27 of 30, 19 of n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       20
102  d536abe           block's function checks                         all pass; mutants 29 of 30, 19 of n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       20
103  d536abe           speed grade's mutants, seed 1                   27 of 30, 17 of 20                n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
104  d536abe           speed grade's mutants, seed 2                   25 of 30, 18 of 20                n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
105  d536abe           derivative's figures recorded                   17 figures                        +0.290 sign-off              0              +0.076     none      n/a         r17_release_1_4.rst
106  d536abe           block's figures recorded                        17 figures                        +0.551 sign-off              0              +0.067     none      n/a         r17_release_1_4.rst
107  d536abe           speed grade's figures recorded                  17 figures                        +0.157 sign-off              0              +0.075     none      n/a         r17_release_1_4.rst
108  974c6a4           make signoff --release, clean clone of 974c6a4  block and speed PASS, m3 FAIL     +0.551 sign-off              0              +0.067     none      0           r17_release_1_4.rst
                                                                       (crossings); own checks fail
109  974c6a4           CI script on a clean clone of 974c6a4           CI, FAIL: two makes raced on a    n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       stamp
110  2d38dec           CI script on a clean clone of 2d38dec           CI, FAIL: equivalence test        n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       inconclusive on the block
111  72d1b8c           derivative's crossings with the new entry       crossings pass                    n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
112  72d1b8c           equivalence tests with other swaps              NAND2 (block), OR2 (m3) found     n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
113  72d1b8c           derivative's sign-off, release bars             sign-off, PASS in 45 minutes      +0.290 sign-off              0              +0.076     none      0           r17_release_1_4.rst
114  5d1b543           CI script on a clean clone of 5d1b543           CI, pass in 34 minutes            n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
115  c2cc8cc           derivative's check tests alone                  FAIL: equivalence test            n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
                                                                       inconclusive again
116  c2cc8cc           speed grade's check tests alone                 all pass                          n/a                          n/a            n/a        n/a       n/a         r17_release_1_4.rst
117  3bda64b           derivative laid out with the copy of px         GDS                               +0.814 flow                  0              +0.077     none      0           r18_release_1_4_1.rst
118  3bda64b           speed grade laid out with the copy of px        GDS                               +0.139 flow                  0              +0.077     none      0           r18_release_1_4_1.rst
119  3bda64b           derivative's function checks                    5 items pass, mutants 29/30,      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       18/20
120  3bda64b           speed grade's function checks                   5 items pass, mutants 27/30,      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       19/20
121  3bda64b           derivative's views, their check and test        views agree, test fails each      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       damage
122  3bda64b           speed grade's seed-1 mutant draw                27 of 30, 17 of 20                n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
123  3bda64b           speed grade's seed-2 mutant draw                FAIL: 25 of 30, as before         n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
124  38346b9           derivative's equivalence test, two gates        OR2 at rec_valid undecided, AND2  n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       at ring_out_valid found
125  3bda64b           derivative's structure, crossings, rtl          3 items pass                      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
126  1aaf877           derivative's own checks and tests               all pass                          n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
127  1aaf877           speed grade's own checks and tests              all pass                          n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
128  3bda64b           derivative's figures recorded                   17 figures                        +0.774 sign-off              0              +0.071     none      n/a         r18_release_1_4_1.rst
129  3bda64b           speed grade's views, their check and test       views agree, test fails each      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       damage
130  3bda64b           speed grade's figures recorded                  17 figures                        +0.024 sign-off              0              +0.084     none      n/a         r18_release_1_4_1.rst
131  4d9ee78           make signoff --release, clean clone of 4d9ee78  block and m3 PASS, speed FAIL:    +0.551, +0.774, +0.024 sign- 0              +0.067     none      0           r18_release_1_4_1.rst
                                                                       clocks, electrical                off
132  4d9ee78           CI script on a clean clone of 4d9ee78           CI, pass in 25 minutes            n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
133  4d9ee78           ECO trial: speed grade's max_cap30907 to buf_2  ECO, routed, not signed off       +0.139 flow                  0              +0.077     none      0           r18_release_1_4_1.rst
134  c37956b           speed grade's ECO round on sign-off's RC        ECO stage, routed                 +0.139 flow                  0              +0.081     none      0           r18_release_1_4_1.rst
135  c37956b           speed grade's clocks and electrical             both pass; skew 1.009 ns          n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
136  c37956b           speed grade's figures recorded                  17 figures                        +0.117 sign-off              0              +0.090     none      n/a         r18_release_1_4_1.rst
137  c37956b           speed grade's own checks and tests              all pass (layout of run 134)      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
138  c37956b           speed grade's views, their check and test       views agree, test fails each      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       damage
139  94ea1e0           release run of run 134's layout                 stopped at slack, layout changed  n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
140  57d8c0a           ECO round, register leaves only                 ECO stage, routed                 +0.139 flow                  0              +0.077     none      0           r18_release_1_4_1.rst
141  57d8c0a           speed grade's figures recorded                  17 figures                        +0.117 sign-off              0              +0.084     none      n/a         r18_release_1_4_1.rst
142  57d8c0a           speed grade's own checks and tests              all pass                          n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
143  57d8c0a           speed grade's views, their check and test       views agree, test fails each      n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       damage
144  57d8c0a           clean clone: make released-defs and its test    three DEFs equal, damage found    n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
145  57d8c0a, a7a73ba  make signoff-speed --release, clean clone       speed grade PASS, checks, views   +0.117 sign-off              0              +0.084     none      0           r18_release_1_4_1.rst
146  a7a73ba           CI script on a clean clone of a7a73ba           CI, pass in 37 minutes            n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
147  57d8c0a           speed grade's clock report                      spread 0.344 ns, SRAMs 0.86 ns    n/a                          n/a            n/a        n/a       n/a         r18_release_1_4_1.rst
                                                                       ahead
148  b992da0           kit's extra DRC rules, speed grade's GDS        DRC, pass in 131 minutes          n/a                          n/a            n/a        n/a       0           r18_release_1_4_1.rst
149  b992da0           kit's extra DRC rules, derivative's GDS         DRC, pass in 81 minutes           n/a                          n/a            n/a        n/a       0           r18_release_1_4_1.rst
==== ================= =============================================== ================================= ============================ ============== ========== ========= =========== ========================
