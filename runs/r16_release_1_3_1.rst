Runs 83 to 95: the speed grade signed off, release 1.3.1
========================================================

Release 1.3 left the speed grade one step short of sign-off: host_traffic of the locked bench failed on the bench's own dating of a slope word's write, and coverage, mutants and the gate-level runs could not pass without it. The lock of release 1.3.1 carries the correction given in the bench notes (check_slope_read dates the write at the window's own close). Nothing else in the lock changed. The speed grade's RTL and layout are those of release 1.3.

Lock and derivative
-------------------

``signoff lock`` passed after the take-over (61 locked files). The derivative's patch carried the same correction as a hunk of its own. It was rebuilt by diffing release 1.1's sources, with the corrected bench, against the derivative's tree of release 1.2. The new patch applies without offset or fuzz, and the tree it gives is the same, file for file, as the one the old patch gave on the old bench. The derivative's layout is therefore unchanged (run 93).

Function checks on the corrected bench (runs 84 and 85)
-------------------------------------------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on each released configuration, and with ``gatesim`` on the speed grade (run 85, after run 83 had rebuilt its layout to the final DEF of runs 73 and 79):

=================== ======= ======== =========== ============ ================== =========
Configuration       Bench   Coverage All mutants Control      Survivors          Time (s)
=================== ======= ======== =========== ============ ================== =========
1.0                 15      3 of 3   29 of 30    19 of 20     11, 100            190
1.1 (ECO)           16      3 of 3   29 of 30    19 of 20     11, 100            219
1.2 (derivative)    16      3 of 3   29 of 30    18 of 20     10, 100, 104       178
1.3 (speed grade)   16      3 of 3   28 of 30    19 of 20     7, 12, 100         388
=================== ======= ======== =========== ============ ================== =========

Every bench item passed. On the speed grade, the gate-level check passed 24 of 24 items (every run on the synthesized and final netlists from three random starts and from all ones). The bench's twelve runs took 51 s together, over the 40 s that sign-off advises for its mutant and gate-level checks.

Mutants of the speed grade (runs 85 to 87, 91 and 92)
-----------------------------------------------------

The default draw leaves mutants 7, 12 and 100. Mutants 12 and 100 are 1.0's known survivors. Mutant 7 removes the term that makes the stream wait for a host read of the even slope bank. host_traffic catches it on 1.0 and 1.1 (run 84), where a random slope read happens to meet a stream, but on the speed grade the host stage shifts those reads. Run 87 applied it by hand to a copy of the speed grade's sources: the locked bench passed host_traffic, and a bench that reads even columns while a stream is out, as the derivative's does, failed at 272,223 ns.

Two review draws (``--seed 1`` and ``--seed 2``, run 86) left six survivors each. Seed 2 caught 25 of 30, one under the bar. The same draws on release 1.1's sources (run 91, in a clone of its own) leave the same survivors wherever the change exists there, and seed 2 also catches 25 of 30. Only the default draw's mutant 7 and seed 1's mutant 20 are the speed grade's own. Mutant 20 inverts a bit of divider stage 4 that no later stage reads, so it is equivalent.

Runs 91 and 92 applied five survivors by hand and ran the locked bench on each: all twelve runs passed. They are seed 1's 23 and seed 2's 1 (carry-save bits whose change the record's rounding hides), seed 1's 107 (the reconstruction sequence's free slot every 16 cycles instead of 32, record latency 584), seed 2's 4 (the output stage's last-row register) and the default draw's 7. A change to tb/bench_host.svh catches all five and passes on 1.0, 1.1 and the speed grade (run 92). Since the bench is locked, the five stand as rows of their own in tb/pending, and the bench notes (Bench runs, 143 MHz speed grade) give the change and its runs.

Sign-off of the speed grade (runs 88 to 90)
-------------------------------------------

Run 88, ``make signoff-speed SIGNOFF_FLAGS=--release`` on run 83's layout, took 46 minutes with the own checks and views::

    SIGNOFF PASS jerome_wfs_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========== ============== ============== ==============
Run 88      slow, 125 C    typical, 25 C  fast, -40 C
=========== ============== ============== ==============
func setup  +0.146 ns      +1.099 ns      +1.541 ns
func hold   +0.201 ns      +0.138 ns      +0.087 ns
shift setup +5.167 ns      +6.852 ns      +7.296 ns
shift hold  +0.201 ns      +0.138 ns      +0.087 ns
=========== ============== ============== ==============

Power on the workload at 7.0 ns is 69.5 mW (clock 17.3 mW), static IR drop 0.048% on VDD and 0.093% on VSS, register clock skew 0.259 ns, DRC 0 of 590 rules, and LVS clean (253,267 instances, 129,133 nets, 1,267 ports). The figures are those of release 1.3 (run 75), because the layout is the same file. The machine's memory use peaked at 30 GB of 48 during the run.

Run 89 recorded the 17 main figures with ``--record`` in a run of its own (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals``, 18 minutes). They equal those of run 78, so runs/signoff.csv did not change.

Run 90 ran sign-off's DRC alone on the speed grade's GDS, without the release bars, so that the kit's extra rule sets ran too (``--only drc --out build/signoff/speed_drc2``, six cores). It ran 862 rules, 272 more than the release bars' 590, and found no marker in 57 minutes. The density rules are not run, as for the block. A first attempt had begun beside run 89 and was stopped during the release run (below).

Release run (run 93)
--------------------

Run 93 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 6854b77 with an empty build folder, beside the project's checkout so that the lock was compared. It rebuilt the four layouts in 9 minutes and found all four final DEFs equal to their releases' (``make released-defs``, with the speed grade's hash now in flow/released_defs.sha256); its test failed a DEF with one coordinate changed. The four sign-offs then ran one after another (24, 24, 13 and 21 minutes) and ended::

    SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================== =========== =========== =========== ======== ====== ==========
Run 93              func setup  func hold   shift setup Power    Skew   DRC, LVS
                    slow (ns)   fast (ns)   slow (ns)   (mW)     (ns)
=================== =========== =========== =========== ======== ====== ==========
1.0                 +0.445      +0.068      +5.077      60.3     0.277  0, clean
1.1 (ECO)           +0.448      +0.068      +5.077      60.3     0.277  0, clean
1.2 (derivative)    +0.553      +0.071      +5.839      53.4     0.201  0, clean
1.3 (speed grade)   +0.146      +0.087      +5.167      69.5     0.259  0, clean
=================== =========== =========== =========== ======== ====== ==========

Power is on the workload at each configuration's period, and skew is the register clock skew. Each lock check found the locked files unchanged, and each record check found the recorded figures. The own scripts and the hand-off views of 1.1, 1.2 and 1.3 then passed, each test failing on its damaged input, and the target ended with exit 0 after 100 minutes. Memory was the limit once more. Run 90, the extra DRC rules on the speed grade's GDS in the project's own build folder, ran beside the release run's first 24 minutes. When the release run's DRC of 1.0 began, available memory fell to 4.2 GB, and a watch script stopped run 90 at that point, as planned. The release run went on, and from then on at least 16 GB remained available.

Continuous integration (run 94)
-------------------------------

Run 94 ran ``.ci/run`` on a clean clone of commit 6854b77 with an empty HOME and build folder, beside run 90, and passed in 14 minutes 34 seconds. The speed grade's part (``make ci-speed``) passed its design, bench, coverage and mutant checks with no open item, and its flow, routing check, early run, floorplan check, pin comparison and equivalence proof. The lock checks reported N/A, because the clone has no locked folder beside it.

Run 95 ran the same script on a clean clone of commit 0de06d0, which records the release, and passed in 10 minutes 44 seconds alone. The commits after 6854b77 change only documents and records.
