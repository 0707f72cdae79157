.. ============================================================================
.. runs.rst   Flow runs of the base revision
.. ============================================================================

==============================
Ingot-IPS Runs
==============================

1. Table
========

Each run of the physical flow that decided something is listed below, with a
record of its own in this folder. Times are at the slow corner (SS, 0.63 V,
100 C) with scan flops, clock gates, 5% derates and the setup uncertainty,
and ideal clocks before the tree. Area is the standard-cell area without
taps, and cells count every standard cell but taps. A dash marks a figure
that the stage reached does not give.

===  =======  ==============  ========  ==========  ======  ========  ======  ==========  =======
Run  Commit   Stage reached   WNS (ps)  TNS (ps)    Hold    Overflow  DRC     Area (um2)  Cells
===  =======  ==============  ========  ==========  ======  ========  ======  ==========  =======
001  387dc5f  synthesis       --        --          --      --        --      18,079      159,796
002  8f0964e  placement       -1447.7   -4,447,369  --      --        --      21,844      157,968
003  d3e01b7  placement       -481.0    -1,158,078  --      161       --      21,960      154,548
004  db804fd  synthesis       --        --          --      --        --      --          96,827
005  190823d  placement       -457.4    -850,513    --      --        --      13,900      97,328
006  7594766  placement       -361.4    -484,946    --      --        --      14,595      99,858
007  8485343  placement       -361.4    -484,946    --      3         --      14,595      99,858
008  8485343  placement       -691.0    -824,374    --      --        --      14,328      92,835
009  e6b66ca  placement       -109.8    -120,960    --      --        --      14,918      101,311
010  599566e  placement       -214.8    -294,423    --      --        --      14,889      101,085
012  7dfa1c3  clock tree      -343.8    -449,435    -122.9  --        --      16,450      120,425
013  7dfa1c3  global route    -342.0    -433,041    -17.7   0         60,687  16,884      125,973
020  3a86599  clock tree      -366.6    -379,723    -67.9   --        --      16,331      118,748
021  ae454fb  clock tree      -215.9    -261,107    -60.5   --        --      16,654      120,077
022  6916ef0  placement       -134.8    -90,763     --      --        --      14,959      101,756
024  6916ef0  detailed route  -279.5    -342,454    -22.1   0         56,592  17,053      125,274
025  1760495  placement       -2.6      -35         --      --        --      15,002      101,710
026  b53c30e  clock tree      -158.5    -28,920     -90.9   --        --      16,702      120,271
027  bd5659e  clock tree      -39.8     -251        -105.1  --        --      --          120,777
028  b53c30e  global route    -164.8    -116,125    -11.7   0         55,303  17,051      124,599
030  3427e8a  clock tree      -80.6     -1,761      -86.1   --        --      16,879      120,778
031  7ae83a9  global route    -109.1    -6,610      -33.0   0         --      17,054      124,041
032  730e039  synthesis       --        --          --      --        --      13,186      101,386
033  d89edfd  mutants         --        --          --      --        --      --          --
034  bcbf0f8  synthesis       --        --          --      --        --      --          109,209
035  cd2333d  global route    -39.4     -991.7      -69.6   0         --      --          113,676
036  79caa4c  route (2 pass)  -74.6     -8,656      -57.2   0         6,209   16,309      113,676
037  b819036  route, signed   -105.9    -11,219     -82.1   0         0       16,109      111,031
038  fdf8b89  clock tree      -26.1     -34.6       6.4     --        --      17,502      124,202
039  f35c8e7  global route    -200.2    -18,541     10.2    0         --      16,644      118,060
040  93b9b0a  detailed route  -92.7     -3,834      0.3     0         0       16,462      115,520
041  3db3bdc  ECO             2.7       0.0         1.9     --        --      16,473      115,637
043  a243ec3  ECO (swap)      -69.5     -466.2      0.3     0         0       16,462      115,520
044  4c17f76  ECO, rerouted   -62.8     -454.5      -0.1    0         0       16,473      115,637
045  969c889  ECO, held       -145.6    -952.8      -1.3    0         0       16,473      115,637
048  ffbe362  route           -92.7     -3,834.3    0.3     0         0       16,462      115,520
050  4a6f26b  clock tree      -0.7      -1.3        -44.8   --        --      16,022      110,701
051  4a6f26b  route (trial)   -2.0      -4.5        -36.7   0         0       16,471      115,608
053  fce020b  detailed route  -2.0      -4.5        -36.7   0         0       16,471      115,608
===  =======  ==============  ========  ==========  ======  ========  ======  ==========  =======

Run 002 stopped in timing repair. Its timing figures are those after
``repair_design``, and its area and cells those at global placement.
Hold is the worst hold slack at FF in ps, once a clock tree exists.
Run 032 judged the rtl check on its floorplan database with the tie fan-out
repaired, and builds no later stage.
Run 013's and run 028's DRC counts are the router's own after its first pass, whose
database was never written. Run 023, the RTL freeze, rests on the placement of run 022.
Overflow is the total of the global routing estimate (``make congestion``)
over M2 to M7, with 25% of every layer held back.
Run 034 is the final revision, taken through the sign-off bench, coverage
and mutants and through synthesis.
Run 037's timing is that of its clean route without the ECO's repair,
whose reroute was stopped. Run 038 is the final revision in the base
outline, taken to its clock tree stage only. Run 039 is the base
revision's global route stage with repair on its own parasitics; its
figures are those on the global route's wires at the end of the stage,
as the stage's own session reported them. A database of the same stage
read again in a session of its own gave -34.0 ps where the stage had
reported +7.7 ps (runs/039, section 8); run 040 found the cause in the
port budgets' reference register, which each session picks when it reads
the constraints, so that only port paths differ (runs/040, section 3).
Run 040's figures are the base revision's clean route, extracted, before
the ECO's repair, as the ECO stage's session read them; its global route
stage now ends with a setup repair with the router in the loop (-31.7 ps
there), and the ECO's repair reached +2.7 ps setup and +1.9 ps hold in its
own session before its reroute (runs/040, section 7).
Run 041's figures are those of the ECO's repair on run 040's extracted
route, in the ECO stage's own session, before its reroute (runs/041).
Run 042 made no layout: it compared the ECO's failing pins' access points
with a fresh pin access, and added the ECO route's whole mode (runs/042).
Run 043 built the base revision again from the committed files, with run
040's figures to the end of the route; its figures are those of the ECO
stage's threshold swaps alone on that route, which left setup short, so it
was not signed off (runs/043).
Run 044 ran the ECO's full repair on run 043's route and laid every wire
again; its figures are those of the finishing stage on the rerouted
block, extracted (runs/044).
Run 045 ran the same repair on run 043's route and laid only the touched
nets among held wires; its figures are those of the finishing stage on
that block, extracted (runs/045).
Run 048 built the base revision again from the committed files, with run
040's figures to the end of the route, which are its figures here; the
held reroute with room for long nets that followed ended clean by the
router's count, but the router's checker found 4,900 markers on it, and it
was not continued (runs/048).
Run 050's figures are those of its second tree trial (each clock gate
driving its subtree's second level) at the tree stage, on placement
estimates, against -1.7 ps, -1.9 ps and +9.3 ps for run 048's tree; its
global route was stopped, and no trial was kept (runs/050).
Run 051's timing figures are those at the end of its global route stage
(balance moves at the tap with a repeater, a setting that neither revision
takes); its detailed route ended clean, and it was not extracted
(runs/051).
Run 053 built the base revision again from the committed files with
run 051's setting; its timing figures are those at the end of its global
route stage, the same as run 051's, and its detailed route ended clean. It
is not extracted yet; run 051's route, extracted, gave -81.3 ps setup and
-1.4 ps hold at FF (runs/053).
