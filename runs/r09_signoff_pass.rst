Runs 16 to 18: sign-off of the frozen layout, CI from a clean checkout, antenna probe
=====================================================================================

Run 16 rebuilt the layout in an empty build folder from commit 6ae8c5b's sources (frozen RTL, outline of run 9, tree buffers centered on their loads) with ``make gds`` at eight threads, in 175 s after synthesis. Its final DEF was byte for byte that of trial run 15. The whole sign-off then ran on it with ``-j 8 --record`` in 4,724 s, 3,122 of them in DRC::

    PASS  slack        39 of 39 items passed, 381 s
    PASS  lvs          10 of 10 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 4709 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerome_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ============== ============== ==============
Slack (ns)                        slow, 125 C    typical, 25 C  fast, -40 C
================================= ============== ============== ==============
func setup                        +0.143         +1.776         +2.354
func hold                         +0.216         +0.128         +0.060
shift setup                       +3.871         +5.658         +6.659
shift hold                        +0.216         +0.128         +0.060
================================= ============== ============== ==============

No endpoint is negative, so the total negative slack is 0 in each mode and corner. The worst setup path at the slow corner runs from a mode bank's read register to the configuration read-back register (``g_mode[1].u_mode_mac.u_bank.rdata[44]`` to ``u_config_regs.rdata[44]``); the worst hold is a slope write into an SRAM data input (``u_slope_unit.sw_data[38]`` to ``u_recon_ctrl.u_bank_even.u_sram/A_DIN[38]``) at the fast corner.

=============================== ======================= =======================
Figure                          Run 10                  Run 16
=============================== ======================= =======================
synthesized cells               101,021 logic, 102,482  101,021 logic, 102,482
placed cells                    128,274                 126,713
registers                       19,143                  19,143
utilization                     67.7%                   67.5%
wire length                     9.77 m                  9.12 m
power, workload                 63.3 mW (clock 15.0)    63.3 mW (clock 15.4)
static IR drop, VDD and VSS     0.077%                  0.087%, 0.084%
DRC, router violations          0, 0                    0, 0
clock skew, port skew (ns)      0.483, 0.212            0.315, 0.122
worst clock slew (ps)           67.5                    57.6
coverage, lines and branches    100%, 100%              100%, 100%
mutants, all and control        100%, 95%               100%, 95%
=============================== ======================= =======================

Centering the tree buffers on their loads took 1,561 placed cells and 0.65 m of wire out of the layout and cut the clock skew, at 8 ps of setup slack. The notes the command printed with its passes are listed under open items in the README (the cell count against the locked size, the equivalence check's 246 compare points on random cycles, density not checked, the supplies fed over all TopMetal1 pins).

The own checks passed on the same layout (``make check-fanout FANOUT_NETLIST=build/flow/final.v``, ``check-route``, ``check-top-metal``, ``equiv``, ``scan-shift``, ``reset-x``, then ``make views``)::

    fanout: 19143 registers, largest load 16 (u_window_table.ref_bank_q2_c5$_DFF_PP0_), limit 16
    route_drc      pass               0 router DRC violations
    route_open     pass               0 unrouted nets
    TopMetal2 empty in jerome_wfs (242 cells read)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    scan_shift_tb  PASS     2.6 s
    reset_x_tb     PASS     0.5 s

The router's crosstalk estimate after routing still flags two nets at the top of the core reset tree, ``_3566__branch_429`` at 0.71 of the supply (runs 12 to 15 are in r08_reset_tree.rst).

Run 17 was continuous integration's script, ``.ci/run``, on a clean clone of commit f555f7a with an empty HOME. It passed in 1,477 s (25 minutes): the function checks, the flow through detailed routing and the GDS, the sign-off layout and timing checks, every own check and each one's test on a damaged input. Its final DEF was the same as run 16's, byte for byte, and its slack check read the same +0.143 ns setup and +0.060 ns hold.

Run 18 was a probe, not a check of the project. The sign-off command and the kit's antenna deck pass an antenna whose driver joins only on a higher metal. A stricter copy of the kit's antenna deck, derived at run time by a substitution in its diode terms (the deck's ratio of a net is taken against the limit without a protection diode unless the net has more than 0.16 um2 of diode), ran on run 16's GDS in 2,020 s and wrote no marker in any of its 31 rule categories.

The layout picture is doc/layout.png (``make layout-picture``, from this layout).
