Run 3: first whole sign-off
===========================

``signoff run`` with every check, on the layout of run 2. It took 69 minutes, most of it the DRC deck. Verdict: FAIL, 25 checks passed, five failed.

Lines from the report::

    PASS  drc          3 of 3 items passed, 4126 s
    PASS  lvs          10 of 10 items passed, 1538 s
    PASS  gatesim      22 of 22 items passed, 772 s
    PASS  slack        39 of 39 items passed, 384 s
    FAIL  crossings    1 of 2 items passed, 291 s
            fail unlisted/func: 154 crossings with no [[crossing]] entry
    FAIL  parasitics   0 of 3 items passed, 374 s
            fail slow_1p08V_125C: 56 of 129683 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
    ERROR power        error run: the parasitics do not fit the layout (net scan_out\[0\]_buffer not found)
    ERROR record       runs/signoff.csv has no row for jerome_wfs

Figures: setup slack +0.532 ns (slow, func), hold slack +0.067 ns (fast), 102,560 synthesized cells, core 6.291 mm2, cell area 2.380 mm2 with fill, 9.52 m of signal wire, no router violation.

Causes and fixes:

- Crossings: the configuration listed none yet. The bridge's toggles, the two reset synchronizers, the reset levels crossing into the other domain, and the request and response words qualified by the toggles are now listed with their reasons.
- Parasitics, power and IR: the scan stitch named its port buffers ``scan_in[N]_buffer``. The netlist written for sign-off and the SPEF disagreed on those bracketed names, so 56 nets lost their parasitics and the power run could not read the SPEF. The buffers are now ``scan_in_N_buffer``.
- Record: no figures are recorded yet; a whole run with ``--record`` writes runs/signoff.csv.
