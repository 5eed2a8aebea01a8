.. Written by make spare-map (scripts/spare_cover.py --map) from build/flow/results/sky130hd/hawaiite_dec/metal/6_final.def and eco/revision_change.tcl.

.. list-table:: Spare clusters and their use in each revision (um from the die origin)
   :header-rows: 1

   * - Cluster
     - Plan
     - Centre x
     - Centre y
     - Cells
     - Base and production
     - Metal revision
   * - 0
     - small
     - 180.3
     - 2478.5
     - 10
     - all free
     - all free
   * - 1
     - small
     - 519.7
     - 2477.9
     - 10
     - all free
     - all free
   * - 2
     - small
     - 1089.7
     - 2478.5
     - 10
     - all free
     - all free
   * - 3
     - small
     - 1430.1
     - 2478.5
     - 10
     - all free
     - all free
   * - 4
     - small
     - 790.2
     - 2441.2
     - 10
     - all free
     - all free
   * - 5
     - small
     - 789.8
     - 2258.1
     - 10
     - all free
     - all free
   * - 6
     - small
     - 789.8
     - 2078.6
     - 10
     - all free
     - all free
   * - 7
     - full
     - 144.0
     - 2004.1
     - 13
     - all free
     - all free
   * - 8
     - small
     - 415.1
     - 2003.3
     - 10
     - all free
     - all free
   * - 9
     - full
     - 684.1
     - 2004.5
     - 13
     - all free
     - all free
   * - 10
     - small
     - 1015.3
     - 2006.8
     - 10
     - all free
     - all free
   * - 11
     - full
     - 1285.9
     - 2003.5
     - 13
     - all free
     - all free
   * - 12
     - full
     - 1553.8
     - 2007.3
     - 13
     - all free
     - all free
   * - 13
     - small
     - 788.6
     - 1900.2
     - 10
     - all free
     - all free
   * - 14
     - small
     - 789.8
     - 1721.2
     - 10
     - all free
     - all free
   * - 15
     - small
     - 789.9
     - 1541.7
     - 10
     - all free
     - all free
   * - 16
     - full
     - 155.6
     - 1506.6
     - 13
     - all free
     - all free
   * - 17
     - small
     - 444.6
     - 1506.6
     - 10
     - all free
     - all free
   * - 18
     - full
     - 677.0
     - 1505.9
     - 13
     - all free
     - all free
   * - 19
     - small
     - 1045.3
     - 1506.6
     - 10
     - all free
     - all free
   * - 20
     - full
     - 1334.3
     - 1506.6
     - 13
     - all free
     - all free
   * - 21
     - full
     - 1553.5
     - 1506.1
     - 13
     - all free
     - all free
   * - 22
     - small
     - 790.2
     - 1358.6
     - 10
     - all free
     - all free
   * - 23
     - small
     - 789.8
     - 1178.3
     - 10
     - all free
     - all free
   * - 24
     - small
     - 143.7
     - 1004.8
     - 10
     - all free
     - all free
   * - 25
     - small
     - 415.0
     - 1003.7
     - 10
     - all free
     - used: aoi_0, buf_0, inv_0, mux_0, nand2_0, nor2_0, oai_0, tie_0, xor_0; the rest free
   * - 26
     - small
     - 655.4
     - 1002.6
     - 10
     - all free
     - used: aoi_0, buf_0, inv_0, mux_0, nand2_0, nor2_0, oai_0, tie_0, xor_0; the rest free
   * - 27
     - full
     - 1055.5
     - 1003.2
     - 13
     - all free
     - all free
   * - 28
     - full
     - 1325.1
     - 1003.6
     - 13
     - all free
     - all free
   * - 29
     - full
     - 1553.0
     - 1004.2
     - 13
     - all free
     - all free
   * - 30
     - full
     - 790.2
     - 1001.7
     - 13
     - all free
     - all free
   * - 31
     - full
     - 789.4
     - 818.2
     - 13
     - all free
     - all free
   * - 32
     - small
     - 789.8
     - 641.4
     - 10
     - all free
     - all free
   * - 33
     - full
     - 147.9
     - 500.8
     - 13
     - all free
     - all free
   * - 34
     - small
     - 430.1
     - 498.3
     - 10
     - all free
     - all free
   * - 35
     - full
     - 684.1
     - 500.6
     - 13
     - all free
     - all free
   * - 36
     - small
     - 1029.9
     - 498.3
     - 10
     - all free
     - all free
   * - 37
     - full
     - 1308.3
     - 499.5
     - 13
     - all free
     - all free
   * - 38
     - full
     - 1553.5
     - 498.5
     - 13
     - all free
     - all free
   * - 39
     - small
     - 789.8
     - 461.9
     - 10
     - all free
     - all free
   * - 40
     - small
     - 790.4
     - 277.7
     - 10
     - all free
     - all free
   * - 41
     - small
     - 789.8
     - 98.5
     - 10
     - all free
     - all free
   * - 42
     - full
     - 174.3
     - 26.9
     - 13
     - all free
     - all free
   * - 43
     - full
     - 506.8
     - 25.2
     - 13
     - all free
     - all free
   * - 44
     - full
     - 693.2
     - 25.2
     - 13
     - all free
     - all free
   * - 45
     - full
     - 1045.0
     - 27.5
     - 13
     - all free
     - all free
   * - 46
     - full
     - 1374.1
     - 24.4
     - 13
     - all free
     - all free
   * - 47
     - full
     - 1553.5
     - 26.5
     - 13
     - all free
     - all free
