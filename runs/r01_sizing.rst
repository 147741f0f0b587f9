r01: first synthesis and the choice of HYPOTHESES
=================================================

The lane was synthesized alone at SS with 16 hypotheses, RVT, LVT and SLVT
cells, scan-able flops only and every register kept by name.

=====================================  =========  =======  ==========
constraints                            cells      flops    area (um2)
=====================================  =========  =======  ==========
clock only                             34,441     4,798    4,192
lane SDC                               35,822     4,798    4,299
lane SDC, registers kept               35,848     5,019    4,360
=====================================  =========  =======  ==========

Each correlator took about 2,050 cells and the seed unit about 3,730. The
requirements estimate 24,000 cells per lane at 16 hypotheses, so the lane
was 49% over. Setting ``HYPOTHESES`` to 12 removes four correlators and
gives 28,114 cells (24,094 logic cells) in the flow's own synthesis (r02,
r03). That is the value nearest 24,000 within the accepted range of 12 to
24, so we set it. A sweep of 512 REs then takes 86 passes of 256 cycles,
22,016 core cycles, against 16,384 at 16 hypotheses.

We did not cut function to reach 24,000: the per-correlator cost is
dominated by the 26-bit coherent sums, the squarer and the 32-bit pass
energy, which the specification fixes.

With the parameter set, the lane is still 17% over its estimate (28,114
against 24,000 cells) and the top logic 83% over (29,298 against 16,000,
8,965 of them registers). The top's largest parts are the four metric
accumulators, the register block with its lane configuration stage, the
measurement engine and the report FIFO; no function was cut or padded to
move these figures.
