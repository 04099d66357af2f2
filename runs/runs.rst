Runs
====

Partition runs through placement. Timing is read at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 25 ps of setup
uncertainty, on ideal clocks before the tree, so hold is the figure before
any hold repair. Utilization is read at the specification's point. Overflow
is from a global route of the placed database. DRC has not been run at this
stage. Area is the placed standard-cell area with taps.

========== ====== === =============== ============= ====== ======== ===== ====== ======= ======= ======== =======
Run        Level  RTL Outline (um)    Stage reached Cells  Area um2 Util. WNS ps TNS ps  Hold ps Overflow DRC
========== ====== === =============== ============= ====== ======== ===== ====== ======= ======= ======== =======
bank-1     bank   1   200.23 x 110.16 placed        26,091 4,199    38.9% +27.2  0       -15.7            not run
bank-2     bank   2   189.22 x 103.68 placed        21,805 3,958    47.2% +101.8 0       -15.9            not run
bank-3     bank   3   189.22 x 101.25 placed        22,514 4,037    50.9% +138.9 0       -16.3   0        not run
bank-4     bank   3   189.22 x 101.25 placed        22,665 4,052    51.1% +136.1 0       -14.9   0        not run
bank-5     bank   3   189.22 x 102.06 placed               4,051    50.1% +100.1 0       -15.7   0        not run
bank-6     bank   3   189.22 x 102.06 placed               4,051    50.1% +100.1 0       -15.7   0        not run
bank-7     bank   3   189.22 x 102.06 placed        22,648 4,051    50.1% +100.1 0       -15.7   0        not run
bank-8     bank   3   189.22 x 102.06 placed        22,648 4,051    50.1% +100.1 0       -15.7   0        not run
bank-9     bank   4   189.22 x 102.06 placed        20,848 3,611    44.7% +80.3  0       -14.5   0        not run
bank-10    bank   4   189.22 x 97.47  placed        20,773 3,608    49.9% +129.1 0       -14.4   0        not run
bank-11    bank   4   189.22 x 97.47  routed        25,244 4,346    49.9% +38.5  0       -23.5   0        clean
bank-12    bank   4   189.22 x 97.47  routed        25,152 4,351    49.9% +13.0  0       -25.4   0        clean
bank-13    bank   4   189.22 x 97.47  route stopped                       -294.7 -1,029          0        not run
bank-14    bank   4   189.22 x 97.47  routed        28,581 4,719    49.9% -21.0  -89     -11.7   0        clean
walker-1   walker 1   147.10 x 183.33 repair cut                          -52.5  -33,739                  not run
walker-2   walker 2   139.32 x 183.33 placed        64,478 8,961    57.1% -41.3  -125    -16.8            not run
walker-3   walker 3   133.00 x 183.33 stopped                                                             not run
walker-4   walker 4   133.00 x 183.33 placed        53,641 7,725    53.1% -25.4  -95     -12.4   cut      not run
walker-5   walker 4   133.00 x 183.33 placed        52,984 7,651    52.6% -3.7   -8      -12.7   197,072  not run
walker-6   walker 4   153.31 x 183.33 placed        54,604 7,844    43.1% -14.6  -58     -9.3    124,459  not run
walker-7   walker 4   133.00 x 183.33 placed               7,569    50.3% -0.6   -2      -16.6   1,002    not run
walker-8   walker 4   133.00 x 177.93 placed               7,509    52.4% +0.1   0       -20.7   878      not run
walker-9   walker 4   133.00 x 177.93 placed               7,547    52.3% -1.0   -2      -18.8   2        not run
walker-9   walker 4   133.00 x 177.93 clock tree                          -64.6  -7,168  +4.9             not run
walker-10  walker 4   133.00 x 177.93 route stopped                       -89.4  -16,445 +2.1    887      not run
walker-11  walker 4   133.00 x 177.93 placed               7,552    52.3% -1.8   -2      -17.6            not run
walker-11  walker 4   133.00 x 177.93 routed                              -259.2 -48,560 -51.3   680      clean
walker-12  walker 5   133.00 x 177.93 placed               7,426    51.5% -32.2  -37                      not run
walker-13  walker 5   133.00 x 174.69 placed               7,392    52.8% +4.2   0                        not run
walker-13  walker 5   133.00 x 174.69 tree failed                                                         not run
walker-14  walker 5   133.00 x 174.69 placed               7,387    52.7% +3.6   0                        not run
walker-14  walker 5   133.00 x 174.69 clock tree                          -0.1           +6.0             not run
walker-14  walker 5   133.00 x 174.69 global route                        -265.1                 971      not run
top-1      top    4   see below       placed                              -565.5 -75,898         yes      not run
top-2      top    4   551.56 x 219.24 placed                              -1597  -513719 -1653            not run
top-3      top    4   543.78 x 220.32 placed        13,501 2,246    17.3% +0.47  0       -59.2   42,009   not run
top-4      top    4   543.78 x 220.32 placed                              +0.10  0       -59.2   18,155   not run
top-5      top    4   543.78 x 220.32 placed        13,780 2,297    17.7% -105.3 -1,646  -59.2   956      not run
top-6      top    4   537.46 x 211.14 placed        13,813 2,318    20.5% -126.4 -1,937  -25.4   382      not run
top-7      top    5   537.46 x 211.14 placed                              -28.0  -204    -26.1   2,571    not run
top-8      top    5   537.46 x 211.14 clock tree                          -88.7  -1,198  +5.7             not run
top-9      top    5   537.46 x 211.14 global route                        -93.2  -852    +4.4    25,018   not run
top-10     top    5   537.46 x 211.14 route stopped                       -90.3  -361    -24.8   1,110    not run
top-11     top    5   537.46 x 211.14 global route                                               1,113    not run
top-11     top    5   537.46 x 211.14 routed        15,559                -220.8 -1,986  -70.6   1,113    278
top-12     top    5   537.46 x 211.14 route stopped                                       2,034    8,930
top-13     top    5   537.46 x 211.14 routed        16,445                -233.3 -16,980 -66.8   1,054    283
walker-15  walker 6   133.00 x 174.69 placed        49,302 7,414    52.9% +27.8  0       -15.4            not run
walker-15  walker 6   133.00 x 174.69 clock tree                          +0.02          +6.0             not run
walker-15  walker 6   133.00 x 174.69 global route                        -22.7  -39             461      not run
walker-15  walker 6   133.00 x 174.69 routed        53,519 8,205    52.9% -59.3  -3,603  -4.1    461      clean
top-14     top    5   537.46 x 211.14 routed        15,553 2,419          -83.4  -1,663  -29.4   890      68
top-15     top    5   537.46 x 211.14 routed        15,695 2,436          -124.0 -930    -14.2   897      61
bank-15    bank   4   189.22 x 97.47  route failed                        +19.7          +3.1             618
top-16     top    6   537.46 x 211.14 placed                              -75.9  -3,439                   not run
top-16     top    6   537.46 x 211.14 clock tree                          -88.7          +6.0             not run
top-16     top    6   537.46 x 211.14 global route                        -50.2                  474      not run
top-16     top    6   537.46 x 211.14 routed                              -28.2  -1,821  -19.6   474      12
top-17     top    7   537.46 x 211.14 placed                              -0.6   -1                       not run
top-17     top    7   537.46 x 211.14 clock tree                          -31.0          +6.0             not run
top-17     top    7   537.46 x 211.14 global route                        -0.02          +3.6    181      not run
top-17     top    7   537.46 x 211.14 routed        15,526 2,421          -53.7  -82     -15.9   181      5
release-1  bank   4   189.22 x 97.47  routed               4,719          -21.0  -89     -11.7   0        clean
release-1  walker 6   133.00 x 174.69 routed               8,205          -59.3  -3,603  -4.1    461      clean
release-1  top    5   537.46 x 211.14 routed                                                              259
bank-16    bank   4   165.24 x 111.51 placed        20,839 3,599    49.8% +128.5 0       -14.4   0        not run
bank-16    bank   4   165.24 x 111.51 clock tree                          +1.5   0       +28.3            not run
bank-16    bank   4   165.24 x 111.51 routed                              +2.2   0       +6.4    0        clean
bank-16f   bank   F   165.24 x 111.51 placed               3,939    54.5% +82.7  0       -17.3            not run
walker-16  walker 6   133.00 x 174.69 placed               7,409    52.9% +9.6   0       -14.2            not run
walker-16  walker 6   133.00 x 174.69 clock tree                          -44.0  -1,661  -21.6            not run
walker-16  walker 6   133.00 x 174.69 global route                        -74.4  -3,934  -2.6    502      not run
top-18     top    7   489.51 x 239.22 placed                              -315.4 -31,869 -10.2            not run
top-18     top    7   489.51 x 239.22 clock tree                          -426.0 -48,378 +5.9             not run
top-18     top    7   489.51 x 239.22 global route                                               30,779   not run
walker-17  walker 6   133.00 x 174.69 clock tree                          -0.96  -1      -6.1             not run
walker-17  walker 6   133.00 x 174.69 global route                        -0.77                  544      not run
walker-17  walker 6   133.00 x 174.69 routed                              -49.4  -2,630          544      1
walker-18  walker 6   133.00 x 174.69 placed                              0.0    0                        not run
walker-18  walker 6   133.00 x 174.69 clock tree                          -30.1  -1,310  -28.3            not run
walker-18  walker 6   133.00 x 174.69 global route                        -65.1                  455      not run
walker-18  walker 6   133.00 x 174.69 routed                              -63.2  -4,244          455      1
bank-17    bank   4   165.24 x 111.51 placed                              0.0    0                        not run
bank-17    bank   4   165.24 x 111.51 clock tree                          +0.95  0       +26.1            not run
bank-17    bank   4   165.24 x 111.51 routed        26,903 4,527          -0.8   -1      +13.3   0        clean
top-19b    top    8   489.51 x 239.22 global route                        -141.9 -330            206      not run
top-19h    top    8   489.51 x 239.22 placed                              -59.7  -2,034                   not run
top-19h    top    8   489.51 x 239.22 clock tree                          +0.2   0       +4.3             not run
top-19h    top    8   489.51 x 239.22 global route                                               739      not run
top-20     top    8   489.51 x 239.22 placed                              -61.7  -748                     not run
top-20     top    8   489.51 x 239.22 clock tree                          -14.2  -77     -0.1             not run
top-20     top    8   489.51 x 239.22 global route                        -5.9   -6              685      not run
top-20     top    8   489.51 x 239.22 routed                              -25.1  -336            685      241
bank-17f   bank   F   165.24 x 111.51 routed                              -4.7   -8              0        clean
bank-18    bank   4   165.24 x 111.51 placed                              +100.9 0                        not run
bank-18    bank   4   165.24 x 111.51 clock tree                          -10.4  -37     +25.2            not run
bank-18    bank   4   165.24 x 111.51 global route                        +0.1   0               0        not run
bank-18    bank   4   165.24 x 111.51 routed        27,198 4,560          +8.2   0       +10.7   0        clean
walker-19  walker 6   133.00 x 174.69 placed                              -33.1  -74                      not run
walker-19  walker 6   133.00 x 174.69 clock tree                          -36.7  -905    +0.2             not run
walker-19  walker 6   133.00 x 174.69 global route                        -84.1  -935            710      not run
walker-19  walker 6   133.00 x 174.69 routed        52,741 8,140          -79.8  -5,582  -2.4    710      4
top-21     top    8   489.51 x 239.22 placed                              -49.6  -1,497                   not run
top-21     top    8   489.51 x 239.22 clock tree                          -19.5  -167    +4.1             not run
top-21     top    8   489.51 x 239.22 global route                        -20.8  -278            0        not run
top-21     top    8   489.51 x 239.22 routed                                                     0        0
top-22     top    8   489.51 x 239.22 placed                              -45.5  -1,355                   not run
top-22     top    8   489.51 x 239.22 clock tree                          -16.0  -75     +2.6             not run
top-22     top    8   489.51 x 239.22 global route                        +0.2   0               0        not run
top-22     top    8   489.51 x 239.22 routed                              -3.1   -3      -0.2    0        clean
bank-18f   bank   F   165.24 x 111.51 routed        29,076 4,909          -71.5  -167    +9.1    0        clean
bank-18f   bank   F   165.24 x 111.51 second ECO                          +14.8  0       +9.1    0        clean
walker-19  walker 6   133.00 x 174.69 third ECO                           -12.8                           11,987
bank-19    bank   4   165.24 x 111.51 ECO           27,212 4,562          +3.5   0       +10.0   0        clean
bank-19f   bank   F   165.24 x 111.51 ECO           29,095 4,911          +23.4  0       +7.8    0        clean
top-23     top    8   489.51 x 239.22 placed                              -44.2  -1,336                   not run
top-23     top    8   489.51 x 239.22 clock tree                          -37.0  -6,608  +6.0             not run
top-23     top    8   489.51 x 239.22 global route                        +0.2   0       +6.0    0        not run
top-23     top    8   489.51 x 239.22 routed        18,810 2,711          -22.4  -77     +0.9    0        clean
top-23f    top    F   489.51 x 239.22 placed                              -126.8 -2,342                   not run
top-23f    top    F   489.51 x 239.22 clock tree                          -43.3  -6,538  +6.0             not run
top-23f    top    F   489.51 x 239.22 global route                        +0.7   0       +6.0    0        not run
top-23f    top    F   489.51 x 239.22 routed                              -13.5  -34     -11.9   0        clean
walker-20  walker 6   133.00 x 174.69 placed                              +2.6   0       -12.0            not run
walker-20  walker 6   133.00 x 174.69 clock tree                          -36.7  -886    +5.4             not run
walker-20  walker 6   133.00 x 174.69 global route                        -25.7  -127            664      not run
walker-20  walker 6   133.00 x 174.69 routed        53,314 8,360          -104.8 -7,611  -4.2    664      0
walker-20  walker 6   133.00 x 174.69 ECO, stopped                        -19.1                           89,786
bank-20f   bank   F   165.24 x 111.51 ECO           29,093 4,911          +23.5  0       +7.6    0        clean
top-24     top    8   489.51 x 239.22 clock tree                          -3.3   -23     +3.5             not run
top-24     top    8   489.51 x 239.22 global route                        +0.5   0               0        not run
top-24     top    8   489.51 x 239.22 ECO           18,037 2,634          -40.3  -47     +1.7    0        clean
top-24f    top    F   489.51 x 239.22 clock tree                          -15.5  -151    +3.6             not run
top-24f    top    F   489.51 x 239.22 global route                        +0.7   0               0        not run
top-24f    top    F   489.51 x 239.22 ECO           18,065 2,640          -41.6  -66     -14.1   0        clean
walker-21  walker 6   133.00 x 174.69 ECO, fresh                          -19.1                  834
walker-21  walker 6   133.00 x 174.69 routed        53,976 8,344          -196.7 -5,414  -17.1   834      0
walker-22  walker 6   133.00 x 174.69 global route                        -5.2                   834      not run
walker-22  walker 6   133.00 x 174.69 routed                              -76.3  -2,672          834      1
top-25     top    8   489.51 x 239.22 clock tree                          -4.0           +6.0             not run
top-25     top    8   489.51 x 239.22 global route                        +0.1                   0        not run
top-25     top    8   489.51 x 239.22 routed                              -21.7  -28             0        0
top-25     top    8   489.51 x 239.22 ECO, stopped                        +5.9           +4.1             2
top-25f    top    F   489.51 x 239.22 clock tree                          -7.4           +6.0             not run
top-25f    top    F   489.51 x 239.22 global route                        +0.3                   0        not run
top-25f    top    F   489.51 x 239.22 routed                              -33.2  -375            0        0
top-25f    top    F   489.51 x 239.22 ECO                                 -29.2  -105    -23.4   0        clean
top-26f    top    F   489.51 x 239.22 ECO                                 -24.5                  0        clean
top-26f    top    F   489.51 x 239.22 second ECO    18,041 2,642          -1.6   -2      +0.5    0        clean
walker-24  walker 6   133.00 x 174.69 second ECO                          +10.0          +8.0             11,452
walker-25  walker 6   133.00 x 174.69 second ECO    54,498 8,410          -51.9  -1,122  -1.6    839      0
walker-26  walker 6   133.00 x 174.69 global route                        -25.1                  795      not run
walker-26  walker 6   133.00 x 174.69 routed                              -27.0  -168            795      5
top-27     top    8   489.51 x 239.22 global route                        -0.03                  0        not run
top-27     top    8   489.51 x 239.22 routed                              -9.5   -15             0        0
top-27     top    8   489.51 x 239.22 second ECO                          +5.8   0       +2.5    0        clean
top-27f    top    F   489.51 x 239.22 global route                        +0.4                   0        not run
top-27f    top    F   489.51 x 239.22 routed                              -79.8  -915            0        0
top-27f    top    F   489.51 x 239.22 second ECO                          +5.8   0       +4.2    0        clean
bank-21    bank   4   165.24 x 111.51 ECO                  4,562          +13.8  0       +9.8    0        clean
bank-21f   bank   F   165.24 x 111.51 ECO                  4,911          +25.0  0       +7.6    0        clean
walker-27  walker 6   133.00 x 174.69 placed               7,486          +14.7  0       -11.1            not run
walker-27  walker 6   133.00 x 174.69 clock tree                          -31.6                           not run
walker-27  walker 6   133.00 x 174.69 global route                        -91.2  -1,005  -20.3   677      not run
walker-27  walker 6   133.00 x 174.69 routed                              -77.3  -1,218  +0.3    677      0
walker-27  walker 6   133.00 x 174.69 ECO                                 -77.7  -589    -2.0    904      0
walker-28  walker 6   133.00 x 174.69 global route                        -61.2  -320            924      not run
walker-28  walker 6   133.00 x 174.69 second ECO    55,092                -44.3  -145    +0.2    924      0
top-28     top    8   489.51 x 239.22 placed                              -44.1  -1,366                   not run
top-28     top    8   489.51 x 239.22 global route                        +1.4   0       +6.1    0        not run
top-28     top    8   489.51 x 239.22 routed                              -26.1  -53     -5.5    0        0
top-28     top    8   489.51 x 239.22 second ECO           2,583          +5.5   0       +1.0    0        clean
top-28f    top    F   489.51 x 239.22 placed                              -124.5 -2,323                   not run
top-28f    top    F   489.51 x 239.22 global route                        +0.1   0       +6.0    0        not run
top-28f    top    F   489.51 x 239.22 routed                              -52.3  -861    -9.3    0        0
top-28f    top    F   489.51 x 239.22 second ECO           2,552          -2.3   -6      +0.1    0        clean
walker-28  walker 6   133.00 x 174.69 signoff       55,092 8,462          -44.3  -133    +1.2    924      clean
walker-29  walker 6   133.00 x 174.69 third ECO,                          +5.1                            6,354
                                      stopped
walker-29  walker 6   133.00 x 174.69 global route                        -45.6  -217            1,136    not run
walker-29  walker 6   133.00 x 174.69 signoff       55,317 8,501          -8.8   -10     +5.1    1,136    clean
top-29     top    8   489.51 x 239.22 second ECO    17,507 2,584          +0.3   0       +1.0    0        clean
top-29f    top    F   489.51 x 239.22 second ECO    17,113 2,553          -2.3   -7      +1.5    0        clean
top-30     top    8   489.51 x 239.22 signoff part         2,584          +3.9   0       +3.4    0
top-30f    top    F   489.51 x 239.22 signoff part         2,558          +2.2   0       +0.1    0
walker-30  walker 6   133.00 x 174.69 fourth ECO                          +8.3                            0
walker-30  walker 6   133.00 x 174.69 fifth ECO                           +8.2   0                       0
walker-30  walker 6   133.00 x 174.69 signoff part                        +8.2   0       +1.0
walker-31  walker 6   133.00 x 174.69 placed                              +14.7  0                        not run
walker-31  walker 6   133.00 x 174.69 global route                        -91.2  -1,005          677      not run
walker-31  walker 6   133.00 x 174.69 routed                              -77.3  -1,218          677      0
bank-22    bank   4   165.24 x 111.51 ECO                                 +13.8  0                        0
bank-22    bank   4   165.24 x 111.51 signoff                             +13.8  0       +9.8             clean
top-31     top    8   489.51 x 239.22 placed                              -44.9  -1,361                   not run
========== ====== === =============== ============= ====== ======== ===== ====== ======= ======= ======== =======

bank-21 and bank-21f are the banks built by make from an empty build folder
and their figures are signoff's (``runs/bank-21.rst``). walker-27 reads
every wire capacitance 1.19 times the platform's from placement on; its
figures are the flow's own (``runs/walker-27.rst``). walker-28 is its second
ECO pass, with clock gates whose enables missed moved below their branch's
buffers; its figures are the flow's own (``runs/walker-28.rst``). top-28 and top-28f ran
on walker-27's clock-tree views with the 40 ps clock offset; their second
ECO rows are signoff's timing at SS and hold at FF, with the cell area of
the top's own cells (``runs/top-28.rst``). walker-28's signoff row is signoff's whole
run (setup at SS, TNS at SS, hold at FF, the placed cells and their area,
DRC from signoff's deck). walker-29's stopped row is its first start,
which routed the changed nets among the kept wires: its WNS is the ECO
session's own after the setup repair, and its DRC column the router's
violations when it was stopped; its global route row is the second
start's (a fresh route), after the route's repair, and its signoff row
that start's routed database in signoff (``runs/walker-29.rst``). top-29 and top-29f
ran both ECO passes again from top-28's and top-28f's routes on walker-28's
views; their rows are signoff's whole runs (``runs/top-29.rst``).

top-30 and top-30f are both tops' ECO passes again on walker-29's views
(the top's second pass with 12 ps of setup margin), read by signoff's
timing, electrical, clock and layout groups alone (``signoff run --only``;
DRC, LVS, power and the bench not run): setup and hold are signoff's at SS
and FF. top-30 passed every group run but levels (the walker's own run
fails); top-30f too, but for its slack group, which failed only on the
pending row for its output setup, since that no longer misses (the row is
out). They are not the
final tops: walker-30 changes the walker's views. walker-30's rows are its
passes' own figures (the fourth pass's session on signoff's extraction,
the fifth pass's router and the flow's final report) and signoff's
parasitics, slack and electrical groups alone (``signoff run --only``);
it has no whole signoff run yet (``runs/walker-30.rst``).

walker-31 and bank-22 are the walker and the base bank built again by make
from an empty build folder at commit 467664e; their figures are the flow's
own, and walker-31's equal walker-27's at every stage. walker-31 stopped
before its first ECO pass. top-31 is the base top through placement on
walker-31's routed views and bank-22's (top-28, on walker-27's: -44.1 ps,
TNS -1,366 ps) (``runs/walker-31.rst``).

top-1      the first placed top on the walker-4 and bank-10 abstracts, in the die that
flow/cls_top/config.mk derives from them (11,391 cells at synthesis); its
timing and channel overflow are open.

full global route for top-3 and top-5 and the router's first pass for the
others; the top's area and utilization count its own cells and taps over its
own rows.

top-8's figures are after its clock tree, on placement parasitics; its placed
figures are -6.2 ps and TNS -20 ps. RTL 5 of the top has no reset on the
slices' data registers.

From walker-10 and top-9 on, a run past its tree gives the flow's last
timing (walker-10 and top-9 after the tree, top-10 at global route) and the
global-route overflow after the tree. walker-11's routed figures are
signoff's (setup at SS, hold at FF, TNS in ps at SS), and its DRC column is
signoff's deck (clean); its LVS is open on a cut VSS grid
(``runs/walker-11.rst``). top-10 stopped in detailed routing on the mirrored
banks' M6 pins, and top-11 adds M6 tracks through them; its routed figures
are signoff's (setup at SS, hold at SS), its cells those of the routed top,
and its DRC column the router's violations left after six rounds
(``runs/top_route.rst``).

bank-13 stopped in detailed routing; its figures are at global route. bank-14's routed figures
are signoff's (setup at SS, hold at FF, TNS in ps at SS), with the placement of
bank-10. Walker RTL 5 has the receipt registers of each port's slots and the
stop-threshold lookup in the hash stage; it is the RTL at freeze. walker-13's
tree stage failed in detailed placement (``runs/walker-12.rst``), and walker-14's
global-route figure is the flow's on the global route's parasitics, with no
repair after it. top-12 stopped in detailed routing with 8,930 violations after
the router's second round. top-13's routed figures are signoff's, timed on
bank-14's routed and walker-14's clock-tree views (``runs/top-13.rst``), and its
DRC column is the router's violations.

Walker RTL 6 keeps the stop test's operands in the hash register and compares
them on the way to the slots (``runs/walker-15.rst``). walker-15's global-route
figures follow the repair after the global route, and its routed figures are
signoff's, with 0 router violations and a clean deck. top-14 was placed and
routed on walker-15's clock-tree views and signed off on its routed views,
and top-15 on the routed views throughout; their DRC columns are signoff's
deck (68 and 61 markers, against 310 and 305 router markers, most of them
two clock nets that cross the walker on M6 where the router stopped)
(``runs/top-14.rst``).

bank-15 is the timing ECO on bank-14's routed database; its timing figures
are the repair's own on signoff's parasitics, and its DRC column the
router's violations when the route ended (``runs/bank-15.rst``). top-16 and
top-17 are placed and routed on bank-14's and walker-15's routed views, with
top RTL 6 and 7 (``runs/top-16.rst``). Their placed, tree and global-route
figures are the flow's after its repair at each stage; their routed figures
are signoff's. top-16's signoff run was stopped before its deck ran, so its
DRC column is signoff's 12 router markers.

release-1 is ``make signoff`` on a clean checkout of commit 176d0c1
(``runs/release-1.rst``). Its bank and walker are bank-14 and walker-15
again, byte for byte, with the same signoff figures. Its top is top-15's
design, and its DRC column is the router's violations.

bank-16, walker-16 and top-18 are the outlines of the near-2:1 die
(``runs/bank-16.rst``, ``runs/walker-16.rst``, ``runs/top-18.rst``).
bank-16's routed figures are signoff's, after its ECO stage, which
resized one cell; its first route was killed by the kernel's memory limit
and run again from the global route. bank-16f is the final revision's bank
(RTL F: bank RTL 4 with the stash) placed in the same outline with the
base revision's pins, as a trial of its utilization. top-18 was placed and
built on the partitions' tree-stage views and stopped in its global
route's repair.

bank-17, walker-17, walker-18, top-19 and top-20 are this revision's runs of
the near-2:1 die (``runs/bank-17.rst``, ``runs/walker-17.rst``,
``runs/walker-18.rst``, ``runs/top-19.rst``, ``runs/top-20.rst``). bank-17's
routed figures are signoff's after its second ECO; walker-17's and
walker-18's routed figures are the flow's after routing, since neither ECO
routed clean; top-20's are the flow's own extraction, and its DRC column the
router's violations. bank-17f is the final revision's bank routed with the
same flow; its routed figures are signoff's timing groups on the routed
database, without an ECO. Top RTL 8 adds the core reset copies.

walker-20 is walker-19's placement (the same netlist and placer) with the
read pin escape beside the descriptor SRAMs, repeaters on wires over
100 um and the SRAM tier clock (``runs/walker-20.rst``); its routed row is
the router's (0 violations) with signoff's timing on the routed database;
its ECO row gives the ECO's own setup repair and the violations of its
route's first round at 90%, when it stopped (``runs/walker-20.rst``). bank-20f is bank-19f's ECO run again with the delay buffer bypass
for late port registers; its row is its whole signoff run
(``runs/bank-20f.rst``). top-24 and top-24f were run stage by stage in a
folder of their own from top-23's and top-23f's placements, with the
late-to-late partition alignment; their ECO rows are signoff's groups
without the function groups, DRC and levels (``runs/top-24.rst``).

walker-21 and walker-22 are walker-20's routed database with the ECO
routed from a fresh global route: walker-21's ECO row is the ECO's own
setup repair and the new global route's overflow, its routed row
signoff's run; walker-22 keeps the global route's repair, its rows are the
repair's estimate and the flow's own final report, with the router's one
violation (``runs/walker-21.rst``, ``runs/walker-22.rst``). top-25 and
top-25f are make builds from synthesis on walker-20's routed views; their
tree, global route and routed rows are the flow's own reports, top-25's
ECO row its own timing when the route stopped on two violations, top-25f's
ECO row signoff's groups without function and levels (``runs/top-25.rst``).
top-26f's rows are its two ECO passes on walker-22's views: the first
pass's row is the flow's extraction after its route, the second's its
signoff run, whose worst setup is an output path (``runs/top-26.rst``).
walker-24's row is its second ECO pass on signoff's extraction of
walker-22, routed among the kept wires: the pass's own setup and hold, and
the router's violations when it was stopped after six rounds
(``runs/walker-24.rst``). walker-25's row is its second pass through a
fresh route, signoff's whole run (``runs/walker-25.rst``); walker-26's
the same pass's global route with the corrected wire capacitance, after
its repair, and the flow's own final report of its route
(``runs/walker-26.rst``). top-27 and top-27f are make builds from synthesis
on whole-outline abstracts of bank-19, bank-20f and walker-22: their global
route and routed rows are the flow's reports, their second ECO rows
signoff's groups without function and levels (``runs/top-27.rst``).

bank-19 and bank-19f are bank-18's and bank-18f's routed databases with
the timing ECO run again with its clock passes (``runs/bank-19.rst``); their
rows are signoff's whole runs, bank-19 SIGNOFF PASS and bank-19f SIGNOFF
OPEN; walker-19's routed row is now its own whole signoff run on the
routed database (SIGNOFF FAIL). walker-19's third ECO row gives the ECO's own setup repair and the
router's violations when it was stopped after eight rounds. top-23 and
top-23f are the tops built by make on those banks' views and walker-19's
routed views (``runs/top-23.rst``): their routed rows are signoff's timing
groups after the top's ECO, their other rows the flow's reports (the tree
row after the tree stage's repair).

bank-18, walker-19, top-21, top-22 and bank-18f run the spread bank pins
(``runs/bank-18.rst``, ``runs/walker-19.rst``, ``runs/top-21.rst``,
``runs/top-22.rst``). bank-18's and bank-18f's routed figures are signoff's
whole runs after their ECOs, bank-18f's second ECO row the timing reports
of a whole run that had not finished; walker-19's are signoff's timing on its routed
database before the ECO (its DRC column the router's violations). top-21
ran on the partitions' tree databases and was routed for its congestion
only; its routed row gives the router's violations. top-22's routed figures
are signoff's timing groups after the top's own ECO, on bank-18's ECO views
and walker-19's routed views.

RTL numbers count the netlists of each level. Walker RTL 3 has one best rule
ID lookup a port pass, and RTL 4 of both levels is the package with a queue
depth of 6 and the chain counts from the first synthesis.

bank-6 repeats bank-5 with a driving cell on the clock port and gave the
same figures. bank-7 adds the supply connection of the cells that placement
adds, and bank-8 the dont-use list in the repair after detailed placement,
which the bank did not need. walker-3 was stopped when the package changed.
The global route of walker-4 was cut after 14 passes on overflow. walker-6
is walker-5's netlist in a wider outline, only to see whether area would
route it (``walker-5.rst``).

bank-11 and bank-12 are routed: their timing is signoff's (setup at SS, hold at FF, on
extracted parasitics), its area the placed cells', and DRC the router's and
signoff's deck. walker-7 to walker-9 move the walker's SRAMs from a central
column into north and south tiers (``walker-7.rst``).

Records: ``first_synthesis.rst`` (cell counts), ``bank-1.rst`` (outline),
``bank-4.rst`` (scan enable), ``bank-10.rst`` (queue depth 6 and the bank's
global route), ``walker-1.rst``, ``walker-2.rst``, ``walker-4.rst``,
``walker-5.rst`` (the walker's global route), ``walker-7.rst`` (SRAM tiers),
``bank-11.rst`` (first routed bank and its signoff run), and
``checks.rst`` (the flow's own checks failing on bad inputs, and the supply
fault of bank-6).
