Runs 36 to 43: hand-off views at both corners, input buffers at the pins, release 1.0
====================================================================================

Reproduction of run 32
----------------------

Run 36 started ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d96ca28, with an empty build folder, at the start of the session. It took 71.5 minutes and ended with ``SIGNOFF PASS jerome_wfs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``. The lock was not applicable because the clone stood in a folder without the locked limits beside it, and the record because ``--record`` writes the figures instead of comparing them. Every figure that it wrote equals run 32's to the printed digits (setup slack 0.38527 ns, hold slack 0.073401 ns, power 61.629 mW, cell area 2.3917e+06 um2, wire length 8.6738e+06 um), and the own scripts and the old ``make views`` passed after it.

Parasitics
----------

The views had one SPEF from the flow's extraction. Sign-off's parasitics files for run 32 carry a ``*C_UNIT`` of 1.12 PF at the slow corner, 0.88 PF at the fast corner and 1 PF at the typical corner over one extraction with the kit's pattern rules and the technology LEF's cut resistances. On run 32's DEF, laypnr's ``extract_parasitics`` with the same rules read more capacitance than sign-off's typical file:

=========================== ============== ================
Net capacitance, per net    laypnr         OpenROAD OpenRCX
=========================== ============== ================
median ratio to sign-off    1.088          1.000
95th percentile ratio       1.294          1.000
total ratio                 1.041          1.000
=========================== ============== ================

``flow/extract.tcl`` therefore extracts in OpenROAD (OpenRCX, the platform's copy of the kit's rules, model 0) and scales ground and coupling capacitance by 1.12 or 0.88 with ``adjust_rc``, one corner a session. Its slow file equals sign-off's on all 127,114 nets. The flow's own extraction, which the repair rounds read, is unchanged.

Hand-off constraints
--------------------

The committed constraints count the port budgets from the registers' mean clock arrival through the sign-off helper, which adds ``-reference_pin`` with the register nearest the mean. ``flow/views.tcl`` writes each mode's constraints again for each corner with the budgets as numbers from the clock port and no file sourced. OpenSTA, which sign-off uses, counts such a budget from the reference register's late arrival in setup checks and its early arrival in hold checks, with no credit for a common clock path. laypnr differs at outputs: on run 32's layout ``raw_out_data[0]`` had 0.801 ns of setup slack and 2.353 ns of hold slack in laypnr, against 1.010 and 2.558 ns in OpenROAD and in sign-off's own table (1.009535, 2.558457). A first conversion with the early arrival for outputs was up to 0.263 ns tighter than sign-off at the record outputs, whose registers share the reference register's branch.

The numbers are therefore the budget plus the late arrival for an input's ``-max``, plus the early arrival for its ``-min``, and the budget less the late or the early arrival for an output. ``flow/port_timing.tcl`` times the flat layout in OpenROAD at every port with the committed and with the hand-off constraints. On run 32's layout they agreed within 0.46 ps at 1,263 ports in both modes and at both corners, and within 0.71 ps on run 37's.

Timing models
-------------

laypnr's ``write_timing_model`` holds the constraints' derates in the setup and hold checks and not in the delay arcs: with the derates set to 1.0 the setup tables of ``pix_data[0]`` moved by 0.15 ns and the clock-to-output table of ``raw_out_data[0]`` stayed the same. A chip session that left the derates out was 0.17 to 0.28 ns optimistic at the outputs, so ``flow/model_timing.tcl`` keeps them, as the chip's timing would. It places the model in a chip netlist that wires every port through, reads it in OpenSTA's ``sta`` with the hand-off constraints, and gives the slack at every port. OpenROAD's own ``write_timing_model`` on the same database, parasitics and constraints was up to 0.21 ns from the flat timing on the compared arcs (0.14 ns on the pixel input's setup, 0.15 ns on rec_ready's), so laypnr writes the models.

On run 32's layout the compared arcs were within 7.1 ps at the slow corner, but 252 other ports were further than 20 ps (scan and reset ports aside): the raw-frame entry (``raw_in_data`` setup up to -57.8 ps, hold up to +48.1 ps), ``pix_tag``, ``pix_sof`` and ``raw_in_valid``. Their port buffers stood up to 1,200 um from the pins (``raw_in_data[0]``'s pin at (0, 115.8) um and its buffer at (1194.6, 107.5) um after placement), so each pin carried up to 0.22 pF of wire. Sign-off drives that wire from the constraints' sg13g2_buf_4 as an RC load and shows no separate delay to the first buffer::

       Cap      Slew     Delay      Time   Description
    0.1666    0.2750    0.2426    6.6046 ^ raw_in_data[0] (in)
              0.3036    0.0000    6.6046 ^ max_length12700/A (sg13g2_buf_1)

while the model puts the wire's capacitance on the pin (the driver 34 ps faster) and its delay into the setup check (63 ps more). The chip's drivers would also have had to drive 0.22 pF at those pins. Commit 9577b8b moves each input's buffer to its pin after the timed placement (run 37, same netlist, eight threads):

=========================================== ==================== ====================
Figure                                      Run 32 layout        Run 37 layout
=========================================== ==================== ====================
largest pin capacitance, raw_in_data (pF)   0.2203               0.0096
pix_tag, pix_sof, raw_in_valid (pF)         0.119, 0.104, 0.108  0.005, 0.006, 0.003
slope_ready (pF)                            0.106                0.055
model against flat, raw_in_data, slow (ps)  -57.8 to +48.1       -8.0 to +7.1
ports beyond 20 ps, slow and fast           252 and 91           1 and 0
flow slack, final stage (ns)                +0.524, hold +0.083  +0.698, hold +0.081
sign-off slack and electrical groups        pass                 pass, +0.445 setup,
                                                                 +0.068 hold
=========================================== ==================== ====================

slope_ready keeps 0.055 pF because its pin lies over the halo of the slope SRAM at the north edge, and its buffer is legalized 249 um south of it. The slow model gives its hold 41 ps lower than the layout has, which errs on the safe side. Two scan inputs keep 0.14 and 0.03 pF (``scan_in[5]`` and ``scan_in[14]``): repair later put a buffer between the pin and the chain's own port buffer. They carry test data at 8 ns budgets in shift mode, and are left as they are.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks Metal1 to TopMetal1 over the whole block. ``flow/views.tcl`` adds obstructions on the cut layers in use (Via1 to TopVia1) and leaves TopMetal2 and TopVia2 free. ``scripts/check_views.py`` compares every pin of the LEF with the final DEF (name, layer, rectangle, hence edge and position), the size with the die, and the obstructions with the layers that the DEF's wiring uses.

Release layout and its views
----------------------------

Run 39 took a clean clone of commit 7c42970 from an empty build folder (``make signoff``, eight threads) to the same final DEF as run 37, byte for byte, and the own scripts and ``make views`` passed on it. ``--release`` and ``--record`` cannot be given together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the sign-off command then ran on that layout with ``--record`` alone, in 71 minutes::

    PASS  slack        39 of 39 items passed, 336 s
    PASS  lvs          10 of 10 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 4254 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerome_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ============== ==============
Figure                              Run 32         Run 39
=================================== ============== ==============
setup slack, func, slow (ns)        +0.385         +0.445
hold slack, func, fast (ns)         +0.073         +0.068
placed cells                        125,798        124,752
cell area (um2)                     2,391,680      2,370,797
wire length (um)                    8,673,766      8,694,830
power on the workload (mW)          61.63          60.27
of it in the clock network (mW)     18.00          15.52
register clock skew (ns)            0.261          0.277
worst clock slew (ps)               54.1           64.7
mean clk_core arrival, slow (ns)    2.631          2.351
static IR drop, VDD and VSS (%)     0.072, 0.146   0.080, 0.098
=================================== ============== ==============

The power fell by 2.2%, more than the record check's 2%, so the figures had to be recorded again before a release run could compare them. The clock tree came out shallower on the new placement (mean arrival 0.28 ns earlier), which took 2.5 mW off the clock network.

Sign-off's own table of endpoint slacks (timing/func/CORNER/sta.tsv) gives the same slack as ``flow/port_timing.tcl`` at every compared port, to 0.1 ps, so the model is compared with sign-off's figures directly. Slack in ns, run 39's layout:

======= ============================== ================= ========== ========== ========
Corner  Arc                            Port              Sign-off   Model      Diff ps 
======= ============================== ================= ========== ========== ========
slow    pixel input setup              pix_data[0]       3.2581     3.2636     +5.5
slow    pixel input hold               pix_data[0]       0.6147     0.6087     -6.0
slow    raw_out_data clock to output   raw_out_data[0]   1.1409     1.1288     -12.1
slow    raw_out_data hold              raw_out_data[0]   2.4152     2.4220     +6.9
slow    record output clock to output  rec_data[0]       2.4953     2.4881     -7.2
slow    rec_valid clock to output      rec_valid         2.3543     2.3467     -7.6
slow    rec_ready setup                rec_ready         0.6627     0.6677     +5.0
slow    rec_ready hold                 rec_ready         0.4192     0.4131     -6.1
slow    ring input setup               ring_in_data[0]   22.9419    22.9436    +1.7
slow    ring input hold                ring_in_data[0]   0.3497     0.3474     -2.2
slow    ring output clock to output    ring_out_data[0]  23.0789    23.0763    -2.7
fast    pixel input setup              pix_data[0]       4.0246     4.0293     +4.6
fast    pixel input hold               pix_data[0]       0.2233     0.2187     -4.6
fast    raw_out_data clock to output   raw_out_data[0]   3.1200     3.1148     -5.2
fast    raw_out_data hold              raw_out_data[0]   0.8027     0.8065     +3.8
fast    record output clock to output  rec_data[0]       3.0235     3.0180     -5.5
fast    rec_valid clock to output      rec_valid         2.9926     2.9872     -5.4
fast    rec_ready setup                rec_ready         2.3907     2.3950     +4.3
fast    rec_ready hold                 rec_ready         0.1584     0.1540     -4.4
fast    ring input setup               ring_in_data[0]   23.4167    23.4177    +0.9
fast    ring input hold                ring_in_data[0]   0.1259     0.1251     -0.8
fast    ring output clock to output    ring_out_data[0]  23.4955    23.4942    -1.3
======= ============================== ================= ========== ========== ========

The model is within 12.1 ps of sign-off on every compared arc at both corners. Of the other ports, only slope_ready's hold at the slow corner is further than 20 ps (41 ps lower in the model, on the safe side), for the reason given above. The scan and reset ports are left out of the comparison, since their func mode bounds ignore the clock latency that a model's arcs hold.

Run 42 ran the stricter antenna deck of earlier probes (runs 18, 24 and 35) on run 39's GDS: no marker in its 31 categories, in 33 minutes. It is a probe, not a check of the project.

Run 38 ran continuous integration's script on a clean clone of commit 7c42970 with an empty HOME, beside run 36: it passed in 28 minutes, views and their test included.

Release run
-----------

Run 40 started ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 1b5ad6c, which holds run 39's figures in runs/signoff.csv, with an empty build folder, at 15:43 of the session that began at 12:58. It rebuilt the same final DEF as runs 37 and 39 and ended after 37 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 363 s
    PASS  lvs          10 of 10 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1606 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave the kit's extra DRC rules out at this size, which is why the run took half of run 39's time. Those rules ran in run 39 on the same layout and passed (4,254 s). Every recorded figure came out as recorded: setup slack 0.4447 ns, hold slack 0.068139 ns, power 60.275 mW, cell area 2.3708e+06 um2, wire length 8.6948e+06 um. The own scripts, ``make views`` and ``make test-view-checks`` passed after it, and the views' check gave the same report as in run 39.

On run 40's layout the views' parasitics were compared by hand with sign-off's files: all 126,100 nets at both corners, the largest difference 0.001 fF.

Run 41 ran continuous integration's script on a clean clone of commit 1b5ad6c with an empty HOME, beside run 40: it passed in 32 minutes with the same final DEF. Run 43 ran it alone on a clean clone of commit 18e3bf1, which records run 40: it passed in 34 minutes.

Not checked here: the models in shift mode (none is written), a capture mode with test_mode high and scan_en low (not among the modes), and the chip's own clock tree against the latencies that doc/integration.rst gives.

