020 Peak-workload IR drop and current density of the final layout
=================================================================

Power and drop come from sign-off run full7 (run 019). The activity is that of the bench's ``test=workload``
run, which sign-off's ``[power]`` names as the workload: 12,000 random events at the camera link's full
rate (one word a 10 ns camera cycle), to random regions remapped over 32 random target rows, so that all
eight targets, all eight queues and both ports of every queue macro are busy, with balancing and rate
reports on. It is the peak workload of the block because every stage of the pipeline takes a word in
every cycle and every queue writes and drains at once. Glitch power is left out (the activity comes from
a run without cell delays).

- Power 133.0 mW at the typical corner, so about 110.8 mA on each rail.
- Static drop at the workload, both rails from their five taps: 6.64 mV worst (0.554%), on VSS.
- ``runs/evr_ir_drop.png``: drop maps of VDD (top) and VSS (bottom), from blue (0) to red (the worst node
  of both rails), drawn by ``scripts/ir_map.py`` from the node voltages of sign-off's ir check
  (``python3 scripts/ir_map.py build/signoff/evr/ir runs/evr_ir_drop.png``). The worst VSS node lies at the
  west edge (14.88, 963.90 um), about 570 um from the nearest tap column, where the floorplan notes put it.

``make check-current-density`` on full7, at 1.25 times the workload (its report, unedited)::

   current_density: currents and drop scaled by 1.25, DC limits of sg13g2_tech.lef (mA/um for routing layers, mA a cut for cut layers), limit 70%
   current_density VDD: 304168 connections, 17188 vias, 0 zero-length joins (largest 0.0000 mA, no width to judge)
     VDD Metal1     63.4%  0.634 mA/um, 0.165 mA over 0.26 um at (613.07, 1595.82) to (613.24, 1595.16)
     VDD Via1       10.0%  0.0399 mA a cut, 0.160 mA over 4 cuts at (585.68, 1595.16), 276% read per um2
     VDD Via2       10.0%  0.0399 mA a cut, 0.160 mA over 4 cuts at (585.68, 1595.16), 276% read per um2
     VDD Via3       10.0%  0.0399 mA a cut, 0.160 mA over 4 cuts at (585.68, 1595.16), 276% read per um2
     VDD Metal4     21.0%  0.421 mA/um, 1.859 mA over 4.42 um at (1781.88, 83.36) to (1781.88, 90.9)
     VDD Via4       10.0%  0.0399 mA a cut, 0.160 mA over 4 cuts at (585.68, 1595.16), 276% read per um2
     VDD Metal5     20.4%  0.409 mA/um, 1.635 mA over 4 um at (1764.67, 63.3) to (1776.02, 63.84)
     VDD TopVia1     3.8%  0.0528 mA a cut, 6.762 mA over 128 cuts at (1187.36, 977.34), 21% read per um2
     VDD TopMetal1   5.9%  0.891 mA/um, 24.937 mA over 28 um at (1799.54, 1546.14) to (1799.54, 1600.41)
   current_density VSS: 298460 connections, 17466 vias, 0 zero-length joins (largest 0.0000 mA, no width to judge)
     VSS Metal1     42.1%  0.421 mA/um, 0.105 mA over 0.25 um at (1352.44, 903.42) to (1352.54, 903.845)
     VSS Via1        9.2%  0.0369 mA a cut, 0.148 mA over 4 cuts at (1219.36, 676.62), 256% read per um2
     VSS Via2        9.2%  0.0369 mA a cut, 0.148 mA over 4 cuts at (1219.36, 676.62), 256% read per um2
     VSS Via3        9.2%  0.0369 mA a cut, 0.148 mA over 4 cuts at (1219.36, 676.62), 256% read per um2
     VSS Metal4     38.7%  0.775 mA/um, 3.424 mA over 4.42 um at (627.275, 105.9) to (627.275, 108.78)
     VSS Via4        9.7%  0.0387 mA a cut, 2.786 mA over 72 cuts at (627.275, 107.58), 268% read per um2
     VSS Metal5     18.9%  0.378 mA/um, 1.511 mA over 4 um at (629.86, 48.84) to (643.035, 48.3)
     VSS TopVia1     5.7%  0.0798 mA a cut, 0.638 mA over 8 cuts at (605.84, 1581.93), 32% read per um2
     VSS TopMetal1   6.1%  0.908 mA/um, 25.413 mA over 28 um at (1821.04, 1600.06) to (1826.5, 1561.14)
   drop VDD: 6.16 mV at 1.25 times (0.51%, limit 24.0 mV), 4.93 mV at the workload (0.41%, limit 19.2 mV), at FILLER_177_3400 VDD (1642.3200, 680.4000)
   drop VSS: 8.30 mV at 1.25 times (0.69%, limit 24.0 mV), 6.64 mV at the workload (0.55%, limit 19.2 mV), at FILLER_251_8 VSS (14.8800, 963.9000)
   PASS current_density worst use 63.4% of the DC limit (limit 70%), static drop 8.30 mV at 1.25 times (limit 24.0 mV)

Limits: 2% static drop at 1.25 times the workload and 70% of each layer's DC current limit (the
specification's). Both hold: 8.30 mV (0.69%) and 63.4% worst.
