Runs
====

Slow-corner setup (func / shift / bist) and fast-corner hold are placed figures with ideal clocks.
Overflow is the global route estimate on the placed database, and for a routed run the global
route's own. For runs 010, 014 to 016, 018, 019, 021, 022, 027 and 032 the slacks, DRC and area are sign-off's (extracted, the kit's deck);
otherwise DRC is the router's violation count. Area is the standard cell area, without macros.

===  =====================================  =====  ========================  =============  =========  ========  ===  ==========  ===========
run  change                                 stage  WNS func/shift/bist (ns)  TNS func (ns)  hold (ns)  overflow  DRC  area (um2)  utilization
===  =====================================  =====  ========================  =============  =========  ========  ===  ==========  ===========
001  stock place stage, planned outline     place  -6.28 / -1.90 / -6.28     -1268.67       -0.34      0         n/a  620,793     54.2%
002  measured outline, setup repair         place  0.00 / -0.65 / -0.65      0              -0.36      0         n/a  623,402     54.8%
003  timing-driven global placement         place  +0.38 / +0.22 / +0.22     0              -0.35      0         n/a  618,083     54.7%
004  grid: west strip straps, strap offset  place  +0.33 / +0.58 / +0.33     0              -0.40      0         n/a  618,035     54.7%
005  ABC_AREA = 0 (not kept)                place  +0.27 / +0.63 / +0.27     0              -0.35      0         n/a  617,941     54.7%
006  SYNTH_HIERARCHICAL = 1 (not kept)      place  +0.61 / +0.51 / +0.51     0              -0.63      0         n/a  664,764     55.9%
007  clean build, balancer RTL change       place  +0.54 / +0.46 / +0.46     0              -0.33      0         n/a  624,803     54.8%
008  BIST compare and stray count RTL       place  +0.53 / +0.84 / +0.53     0              -0.17      n/r       n/a  n/r         55%
009  first routed layout, own clock tree    final  -0.56 (func, after ECO)   -1.54          +0.05      0         0    n/r         56.4%
010  first whole sign-off run, on 009       final  -0.56 / -0.14 / -0.56     -2.09          -0.04      0         7    686,277     56.5%
011  grid short, macro pin buffers, modes   grt    -0.60 (func, grt)         n/r            +0.08      0         n/r  n/r         n/r
012  clock nets on Metal4 to TopMetal1      grt    +0.07 (func, grt, A)      n/r            +0.05      0         n/r  n/r         n/r
013  frozen outline, register groups (B0)   grt    +0.07 (func, grt)         0              -0.05      0         n/r  n/r         57%
014  frozen design routed, ECO clock fix    final  -0.22 / -0.43 / -0.43     -0.69          -0.02      0         0    706,709     56.9%
015  ECO in two rounds, drivers sized up    final  +0.01 / +0.74 / +0.01     0              +0.09      0         0    711,624     57.1%
016  sign-off rerun, SIGNOFF PASS           final  +0.01 / +0.74 / +0.01     0              +0.09      0         0    711,624     57.1%
017  clock tree by area, padded groups      grt    +0.06 (func, grt)         0              +0.05      0         n/r  n/r         n/r
018  area tree routed, scan_en free         final  +0.08 / +0.51 / +0.08     0              +0.10      0         0    708,311     57.0%
019  final: run 016 SDC, SIGNOFF PASS       final  +0.08 / +0.51 / +0.08     0              +0.10      0         0    708,311     57.0%
021  scan_en bound, its buffers sized       final  +0.13 / +0.40 / +0.13     0              +0.10      0         0    709,498     57.0%
022  release 1.0, clean checkout            final  +0.13 / +0.40 / +0.13     0              +0.10      0         0    709,498     57.0%
023  views: derated arcs, tap supply pins   views  +0.13 / +0.40 / +0.13     0              +0.10      0         0    709,498     57.0%
025  release 1.0.1, clean checkout          final  +0.13 / +0.40 / +0.13     0              +0.10      0         0    709,498     57.0%
026  release 1.1 functional ECO (B)         final  -1.45 / n/r / -1.45       -22.23         +0.10      0         n/r  n/r         n/r
027  release 1.1, ECO by one constant       final  +0.16 / +0.37 / +0.16     0              +0.10      0         0    709,354     57.0%
029  stuck-at patterns of release 1.1       atpg   n/r                       n/r            n/r        n/r       n/r  n/r         n/r
030  release 1.2, clean checkout            final  +0.16 / +0.37 / +0.16     0              +0.10      0         0    709,354     57.0%
031  scan enable faults in order, classes   atpg   n/r                       n/r            n/r        n/r       n/r  n/r         n/r
032  release 1.3 reset order, layout A      final  +0.06 / +0.61 / +0.06     0              +0.09      0         0    714,170     57.0%
032  layout B, scan_in buffered             final  +0.07 / +0.92 / +0.07     0              +0.04      0         0    715,422     57.0%
===  =====================================  =====  ========================  =============  =========  ========  ===  ==========  ===========
