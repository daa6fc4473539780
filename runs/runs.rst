=========
Run Table
=========

Each flow run that decided something is listed below, with its record. Setup
and hold are at the slow corner. Placement figures use ideal clocks.

======================= ============ ============ ========= ========== ========== ========= ====== =========================
Run                     Level        Stage        WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Cell area (um2)
======================= ============ ============ ========= ========== ========== ========= ====== =========================
lane_place              gcu_lane     place        +0.038    0.000      not run    not run   -      640,411
lane_place (early)      gcu_lane     global route -3.581    -29.423    -0.482     0         -      718,809 (after tree)
lane_route trial        gcu_lane     clock tree   +0.117    0.000      +0.074     -         -      not recorded
lane_route trial        gcu_lane     global route not run   not run    not run    1,678     -      not recorded
lane_route              gcu_lane     clock tree   +0.188    0.000      +0.097     -         -      not recorded
lane_route              gcu_lane     route        -1.40 gr  not run    -0.38      0         16     not recorded
lane_place CI 94e7f70   gcu_lane     place        +0.165    0.000      -0.360     not run   -      640,411
lane_place WB7 a6575ee   gcu_lane     place        +0.197    0.000      -0.654     not run   -      606,489
top_place               cancale_gcu  place        -0.190    -1.540     -0.467     not run   -      685,361
top_place scan          cancale_gcu  place        -0.206    -1.091     -0.584     not run   -      not recorded   
lane_route 23546cf      gcu_lane     route        -0.123    -0.491     +0.096     0         0      711,263
lane sign-off 9b0ad4d   gcu_lane     sign-off     -0.441    -10.17     +0.082     0         0      711,263
top_cts macro tree      cancale_gcu  clock tree   -6.872    -5214.967  -8.448     -         -      not recorded
top_cts trunk 9b0ad4d   cancale_gcu  clock tree   -2.284    -345.923   +0.100     -         -      not recorded
top_route 9b0ad4d       cancale_gcu  global route -8.683    -1913.041  -0.797     3,993     -      not recorded
top_route 7a25679       cancale_gcu  route        -9.971    -1871.715  -0.298     3,993     4,457  828,736
top sign-off 7a25679    cancale_gcu  sign-off     -11.63    -2192      -4.792     3,993     554    828,736
top trial B 51289ab     cancale_gcu  global route -9.478    -1911.344  -1.295     19,865    -      not recorded
top trial C 51289ab     cancale_gcu  global route -6.397    -1064.029  -0.727     2,660     -      not recorded
top trial D 51289ab     cancale_gcu  global route -6.226    -1256.470  -0.649     3,857     -      not recorded
top trial E 51289ab     cancale_gcu  global route -7.618    -1683.911  -0.204     498       -      not recorded
lane_route 9ac5dce      gcu_lane     route        +0.065    0.000      +0.083     0         0      713,328
lane sign-off 9ac5dce   gcu_lane     sign-off     -0.306    -1.552     +0.078     0         0      713,328
top_cts 9ac5dce         cancale_gcu  clock tree   -4.447    -594.411   +0.100     -         -      not recorded
top_route 9ac5dce       cancale_gcu  global route -10.376   -1372.532  -0.523     469       -      not recorded
lane trial 80a2965      gcu_lane     route        -0.281    -1.750     +0.093     0         0      709,815
lane sign-off trial     gcu_lane     sign-off     -0.281    -1.75      +0.093     0         0      709,815
top trial F 945c8d8     cancale_gcu  global route -1.666    -334.446   -0.081     0         -      not recorded
top trial G 80a2965     cancale_gcu  global route -2.066    -393.525   -0.081     65        -      not recorded
top trial H 80a2965     cancale_gcu  global route -1.737    -323.543   -0.140     67        -      835,101 (after tree)
lane_route d5431ec      gcu_lane     route        -0.279    -1.736     +0.093     0         0      709,815
lane sign-off d5431ec   gcu_lane     sign-off     -0.279    -1.736     +0.093     0         0      709,815
lane ECO trial 2 rounds gcu_lane     route        -0.714    -2.686     +0.097     0         -      not recorded
top_route d5431ec       cancale_gcu  global route -1.737    -323.543   -0.140     67        -      not recorded
top_route d5431ec       cancale_gcu  route        -0.857    -18.086    +0.057     67        0      847,392
top sign-off d5431ec    cancale_gcu  sign-off     -0.857    -18.08     +0.057     67        0      847,392
top_place 8ae079f       cancale_gcu  place        -0.327    -2.515     -0.382     not run   -      not recorded
top_route 8ae079f       cancale_gcu  global route -1.811    -365.680   -0.122     60        -      not recorded
top_route 8ae079f       cancale_gcu  route        -0.359    -9.596     +0.047     60        0      846,761
top sign-off 8ae079f    cancale_gcu  sign-off     -0.359    -9.59      +0.047     60        0      846,761
lane reference e9d3444  gcu_lane     route        -0.436    -0.436     +0.092     0         0      709,969
lane trial 2 (11.2)     gcu_lane     global route -0.503    -6.814     -0.188     105       -      724,103 (after tree)
lane trial 2 (11.2)     gcu_lane     route        -10.872   -255.745   -0.184     105       -      not recorded
lane trial 2 GR 0.4     gcu_lane     global route -0.437    -3.597     +0.028     0         -      724,103 (after tree)
top trial T1            cancale_gcu  global route -1.275    -174.045   -0.159     237       -      not recorded
top trial T2            cancale_gcu  global route -1.275    -176.558   -0.199     323       -      not recorded
top trial T3            cancale_gcu  global route -1.231    -171.076   -0.222     46        -      not recorded
lane release ae8fc3b    gcu_lane     place        +0.040    0.000      -0.661     not run   -      618,663
lane release ae8fc3b    gcu_lane     global route -0.437    -3.597     +0.028     0         -      724,103 (after tree)
lane release ae8fc3b    gcu_lane     route        -0.833    -10.467    +0.089     0         0      736,421
lane sign-off release   gcu_lane     sign-off     -0.833    -10.47     +0.089     0         0      736,421
top release b2d5b38     cancale_gcu  place        +0.129    0.000      -0.385     not run   -      not recorded
top release b2d5b38     cancale_gcu  global route -0.875    -87.374    -0.167     111       -      not recorded
top release 4a812a9     cancale_gcu  route        -0.635    -5.057     +0.035     111       0      866,518
lane release 27f2e64    gcu_lane     route        -0.833    -10.467    +0.089     0         0      736,421
lane sign-off 27f2e64   gcu_lane     sign-off     -0.833    -10.47     +0.089     0         0      736,421
top release 27f2e64     cancale_gcu  route        -0.635    -5.057     +0.035     111       0      866,518
lane trial ca445e5      gcu_lane     global route -0.442    -6.565     +0.041     0         -      not recorded
lane trial ca445e5      gcu_lane     route        -0.556    -2.940     +0.090     0         0      not recorded
lane trial 0.5 margin   gcu_lane     global route -0.409    -1.469     +0.011     0         -      not recorded
top trial 0415ae0       cancale_gcu  global route -1.133    -90.617    -0.194     52        -      not recorded
top trial 0415ae0       cancale_gcu  route        -1.238    -8.500     +0.060     52        0      870,631
lane ECO trial a6c1ece  gcu_lane     route        -0.335    -1.265     +0.095     0         0      732,680
lane trial fc59cee      gcu_lane     global route -0.450    -11.227    +0.036     0         -      not recorded
lane trial fc59cee      gcu_lane     route        -0.253    -1.614     +0.087     0         0      733,562
top ECO round 1         cancale_gcu  route        -0.080    -0.655     -0.093     52        0      872,598
top ECO round 2         cancale_gcu  route        -0.012    -0.016     -0.091     52        0      872,797
lane sign-off 79c34ff   gcu_lane     sign-off     -0.252    -1.613     +0.087     0         0      733,562
top ECO 79c34ff         cancale_gcu  route        -0.148    -1.534     +0.050     47        -      874,539
top sign-off 79c34ff    cancale_gcu  sign-off     -0.147    -1.526     +0.050     47        0      874,539
lane trial clamp        gcu_lane     global route -0.269    -1.229     -0.312     0         -      not recorded
lane trial clamp        gcu_lane     route        +0.168    0.000      +0.096     0         -      732,684
lane sign-off clamp     gcu_lane     sign-off     +0.168    0.000      +0.074     0         0      732,684
top trial scan margin   cancale_gcu  global route -1.155    -94.269    -0.265     57        -      not recorded
top trial scan margin   cancale_gcu  route        -0.003    -0.005     +0.096     57        -      872,862
top sign-off scan marg. cancale_gcu  sign-off     -0.003    -0.005     +0.096     57        -      872,862
top trial new lane      cancale_gcu  global route -0.951    -64.432    -0.139     84        -      not recorded
top trial new lane      cancale_gcu  route        -0.063    -0.063     +0.094     84        -      873,452
top sign-off new lane   cancale_gcu  sign-off     -0.063    -0.063     +0.094     84        -      873,452
lane sign-off 0f85d86   gcu_lane     sign-off     +0.168    0.000      +0.074     0         0      732,684
top ECO 0f85d86         cancale_gcu  route        -0.063    -0.063     +0.094     84        -      873,452
top trial far drivers   cancale_gcu  place        +0.282    0.000      -0.439     not run   -      not recorded
top trial far drivers   cancale_gcu  global route -0.929    -64.402    -0.134     74        -      not recorded
top trial far drivers   cancale_gcu  route        +0.062    0.000      +0.091     74        -      877,273
top sign-off far driv.  cancale_gcu  sign-off     +0.062    0.000      +0.099     74        -      877,273
lane sign-off 4e92ca9   gcu_lane     sign-off     +0.168    0.000      +0.074     0         0      732,684
top ECO 4e92ca9         cancale_gcu  route        +0.062    0.000      +0.091     74        -      877,273
top sign-off 4e92ca9    cancale_gcu  sign-off     +0.062    0.000      +0.099     74        0      877,273
top trial antenna buf.  cancale_gcu  route        +0.062    0.000      +0.091     74        -      877,348
top sign-off ant. buf.  cancale_gcu  sign-off     +0.062    0.000      +0.099     74        -      877,348
lane sign-off 74276c1   gcu_lane     sign-off     +0.168    0.000      +0.074     0         0      732,684
top ECO 74276c1         cancale_gcu  route        +0.062    0.000      +0.091     74        -      877,348
top sign-off 74276c1    cancale_gcu  sign-off     +0.062    0.000      +0.099     74        0      877,348
lane trial gate extent  gcu_lane     clock tree   +0.135    0.000      +0.087     -         -      not recorded
lane trial gate extent  gcu_lane     global route -0.264    -1.127     -0.013     0         -      not recorded
lane trial clock ECO    gcu_lane     clock ECO    -0.787    not read   not read   -         -      not recorded
lane trial clock ECO    gcu_lane     route        +0.092    0.000      +0.094     0         0      714,398
top trial port chains   cancale_gcu  clock tree   -0.149    -2.279     +0.007     -         -      not recorded
top trial port chains   cancale_gcu  global route -0.979    -73.181    -0.152     0         -      not recorded
top trial clock ECO     cancale_gcu  clock ECO    -0.952    not read   not read   -         -      not recorded
top trial on lane trial cancale_gcu  clock ECO    -0.782    not read   not read   -         -      not recorded
lane d5327c7 make sign. gcu_lane     clock ECO    -0.718    not read   not read   -         -      not recorded
lane d5327c7 make sign. gcu_lane     route        -0.048    -0.087     +0.090     0         0      714,248
lane sign-off d5327c7   gcu_lane     sign-off     -0.048    -0.087     +0.090     0         fail   714,250
top d5327c7 make sign.  cancale_gcu  clock ECO    -1.055    not read   not read   -         -      not recorded
top d5327c7 make sign.  cancale_gcu  route        -0.250    -2.554     +0.099     0         0      850,812
lane trial 3e4a0e0      gcu_lane     clock ECO    -0.681    not read   not read   -         -      not recorded
lane trial 3e4a0e0      gcu_lane     route        -0.083    -0.083     +0.085     0         0      714,391
lane trial 8e94574 ECO  gcu_lane     route        +0.184    0.000      +0.098     0         0      715,082
lane sign-off 8e94574   gcu_lane     sign-off     +0.184    0.000      +0.094     0         0      715,080
lane trial d3bb7c5      gcu_lane     clock ECO    -0.760    -18.275    -0.129     -         -      not recorded
lane trial d3bb7c5      gcu_lane     route        +0.176    0.000      +0.099     0         0      716,035
lane sign-off d3bb7c5   gcu_lane     sign-off     +0.176    0.000      +0.099     0         0      716,030
top trial d3bb7c5       cancale_gcu  clock ECO    -0.972    -96.906    -0.012     -         -      not recorded
top trial d3bb7c5       cancale_gcu  route        -0.109    -0.425     +0.101     0         0      852,666
top sign-off d3bb7c5    cancale_gcu  sign-off     -0.109    -0.425     +0.101     0         -      852,666
top trial d167d0c       cancale_gcu  clock ECO    -1.031    -103.260   -0.011     -         -      not recorded
top trial d167d0c       cancale_gcu  route        -0.290    -1.754     +0.101     0         -      stopped (overlap)
top trial 29b9664       cancale_gcu  place        +0.035    0.000      -0.506     -         -      897,888
top trial 29b9664       cancale_gcu  global route -33.059   -2380.223  -3.172     39,579    -      not recorded
top trial 0251a36       cancale_gcu  place        +0.004    0.000      -0.458     -         -      not recorded
top trial 0251a36       cancale_gcu  global route not read  not read   -0.134     0         -      not recorded
lane 87ffe6a make sign. gcu_lane     clock ECO    -0.760    -18.275    -0.129     -         -      not recorded
lane 87ffe6a make sign. gcu_lane     route        +0.176    0.000      +0.099     0         0      716,035
lane sign-off 87ffe6a   gcu_lane     sign-off     +0.176    0.000      +0.099     0         0      716,035
top 87ffe6a make sign.  cancale_gcu  place        +0.029    0.000      -0.471     -         -      927,387
top 87ffe6a make sign.  cancale_gcu  clock tree   -0.152    -2.030     +0.036     -         -      not recorded
top 87ffe6a make sign.  cancale_gcu  global route -0.901    -82.472    -0.040     0         -      not recorded
top 87ffe6a make sign.  cancale_gcu  clock ECO    -0.827    -100.036   +0.042     -         -      not recorded
top 87ffe6a make sign.  cancale_gcu  route        -0.281    -0.429     +0.097     0         0      1,058,630
top sign-off 87ffe6a    cancale_gcu  sign-off     -0.281    -0.429     +0.097     0         0      1,058,630
top ECO trial f0900f8   cancale_gcu  route        +0.000    0.000      +0.064     0         -      1,059,704
top timing f0900f8      cancale_gcu  sign-off     +0.000    0.000      +0.064     0         -      1,059,704
top ECO trial 1b527b7   cancale_gcu  route        +0.009    0.000      +0.064     0         -      1,059,118
top timing 1b527b7      cancale_gcu  sign-off     +0.009    0.000      +0.064     0         -      1,059,118
lane release 1b527b7    gcu_lane     route        +0.176    0.000      +0.099     0         0      716,035
lane sign-off 1b527b7   gcu_lane     sign-off     +0.176    0.000      +0.099     0         0      716,035
top release 1b527b7     cancale_gcu  clock ECO    -0.827    -100.036   +0.042     -         -      not recorded
top release 1b527b7     cancale_gcu  route        +0.009    0.000      +0.064     0         0      1,059,118
top sign-off 1b527b7    cancale_gcu  sign-off     +0.009    0.000      +0.064     0         0      1,059,118
top trial 0ea6c2b       cancale_gcu  place        +0.074    0.000      -0.480     -         -      964,080
top trial 0ea6c2b       cancale_gcu  clock tree   -0.204    -3.666     +0.100     -         -      not recorded
top trial 0ea6c2b       cancale_gcu  global route -0.955    -59.022    +0.023     0         -      not recorded
top trial 0ea6c2b       cancale_gcu  clock ECO    -0.786    not read   not read   -         -      not recorded
top trial 0ea6c2b       cancale_gcu  route        +0.005    0.000      +0.090     0         0      1,098,256
top timing 0ea6c2b      cancale_gcu  sign-off     +0.005    0.000      +0.090     0         -      1,098,256
lane 20706b3 make sign. gcu_lane     route        +0.176    0.000      +0.099     0         0      716,035
lane sign-off 20706b3   gcu_lane     sign-off     +0.176    0.000      +0.099     0         0      716,035
top fd5b117 make sign.  cancale_gcu  place        +0.065    0.000      -0.380     -         -      964,228
top fd5b117 make sign.  cancale_gcu  clock tree   -0.078    -0.433     +0.100     -         -      not recorded
top fd5b117 make sign.  cancale_gcu  global route -0.722    -11.799    +0.041     0         -      not recorded
top fd5b117 make sign.  cancale_gcu  clock ECO    -0.806    not read   not read   -         -      not recorded
top fd5b117 ECO rd. 1   cancale_gcu  route        -0.195    not read   +0.093     0         -      not recorded
top 20706b3 make sign.  cancale_gcu  route        -0.010    -0.010     +0.100     0         0      1,094,787
top timing 20706b3      cancale_gcu  sign-off     -0.010    -0.010     +0.100     0         -      1,094,787
top 974fdf3 make sign.  cancale_gcu  place        +0.197    0.000      -0.438     -         -      959,954
top 974fdf3 make sign.  cancale_gcu  clock tree   -0.104    -0.937     -0.116     -         -      not recorded
top 974fdf3 make sign.  cancale_gcu  global route -0.565    -21.725    -0.063     0         -      not recorded
top 974fdf3 make sign.  cancale_gcu  clock ECO    -0.825    not read   not read   -         -      not recorded
top 974fdf3 make sign.  cancale_gcu  route        +0.008    0.000      +0.045     0         0      1,089,397
top 9bed783 reconnect   cancale_gcu  route        +0.009    0.000      +0.067     0         0      1,089,397
top timing 9bed783      cancale_gcu  sign-off     +0.009    0.000      +0.067     0         -      1,089,397
lane 28eb47c make sign. gcu_lane     place        +0.248    0.000      -0.656     -         -      619,393
lane 28eb47c make sign. gcu_lane     clock tree   +0.135    0.000      +0.087     -         -      not recorded
lane 28eb47c make sign. gcu_lane     global route -0.264    -1.127     -0.013     0         -      not recorded
lane 28eb47c make sign. gcu_lane     clock ECO    -0.760    not read   not read   -         -      not recorded
lane 28eb47c make sign. gcu_lane     route        +0.176    0.000      +0.099     0         0      716,035
lane sign-off 28eb47c   gcu_lane     sign-off     +0.176    0.000      +0.099     0         0      716,035
top 28eb47c make sign.  cancale_gcu  place        +0.197    0.000      -0.438     -         -      959,954
top 28eb47c make sign.  cancale_gcu  clock tree   -0.104    -0.937     -0.116     -         -      not recorded
top 28eb47c make sign.  cancale_gcu  global route -0.565    -21.725    -0.063     0         -      not recorded
top 28eb47c make sign.  cancale_gcu  clock ECO    -0.825    not read   not read   -         -      not recorded
top 28eb47c make sign.  cancale_gcu  route        +0.008    0.000      +0.045     0         0      1,089,397
top 28eb47c reconnect   cancale_gcu  route        +0.009    0.000      +0.067     0         0      1,089,397
top sign-off 28eb47c    cancale_gcu  sign-off     +0.009    0.000      +0.067     0         0      1,089,397
======================= ============ ============ ========= ========== ========== ========= ====== =========================

Records: lane_place.rst, lane_route.rst, top_place.rst, top_route.rst,
correlation.rst,
make_signoff.rst, and throughput.rst for the bench runs that set the pixel rate.
The sign-off rows give sign-off's figures (the lane's hold at the fast
corner, the top's at the slow corner, and the top's DRC from the kit's deck);
the others are the flow's. The rows from ``lane sign-off 79c34ff`` on give
the worst hold over all corners at both levels, which is the fast corner's.
Overflow counts congested gcells (from those rows on, global routing's
total overflow). The clock ECO rows give the extraction after the clock ECO
stage's last round, before the ECO round repairs setup and hold; the trials
and their clock figures are in lane_route.rst, sections 14 and 15, and
top_route.rst, sections 10.10 to 10.12. The d5327c7 rows come from the
make signoff run of that commit (make_signoff.rst, section 1.7); its
sign-off DRC count is not given, since the lane failed DRC at the two
overlapping cells. The rows from ``lane trial 8e94574 ECO`` on come from
the trials of lane_route.rst, section 16, and top_route.rst, section
10.13; the ``route`` rows there give the ECO stage's last extraction, and
the 8e94574 ECO row ran on the clock ECO database of the 3e4a0e0 trial. The
``top sign-off d3bb7c5`` row gives no DRC count: its DRC group was still
running after about 85 minutes when this record was written, and the stop of
the session ended it. The 29b9664 and 0251a36 rows are placed-lane trials of row setup's next
patch table in the frozen and in the derived outline (top_place.rst,
section 5); their global route stopped before detailed routing. The 87ffe6a rows come from the make signoff run of that commit
(make_signoff.rst, section 1.8). The f0900f8 and 1b527b7 rows are the top's ECO stage trials on
that run's clock ECO database and sign-off's timing groups on its result
(top_route.rst, section 10.14). The 1b527b7 release rows come from
release 1.4 (make_signoff.rst, section 1.9); its stages up to the top's
clock ECO stage repeat the 87ffe6a rows exactly. The 0ea6c2b rows are a top trial on
release 1.4's lane views (top_route.rst, section 10.15); its route row gives
the ECO stage's extraction, and its timing row sign-off's timing groups. The fd5b117 and 20706b3 rows come from the make signoff of
section 1.10 of make_signoff.rst: the top's stages up to the clock ECO
stage ran at fd5b117, its first ECO round is the stopped first start, and
the 20706b3 rows are the ECO stage of the second start and sign-off's
timing groups on its result (setup -0.009602 ns). The lane rows give the
lane's figures, the same in both starts. The 974fdf3 and 9bed783 rows come
from the make signoff of section 1.11 of make_signoff.rst: the top's
stages through the ECO stage at 974fdf3, then the reconnect stage of
9bed783 and sign-off's timing groups on its result (setup +0.00868 ns). The 28eb47c rows come from the make signoff of Run Record: make signoff,
section 1.12, whose lane and top were built from synthesis in an empty
build folder; its top's rows equal the 974fdf3 and 9bed783 rows.
