.. Written by make spare-map (scripts/spare_cover.py --map) from build/flow/results/sky130hd/hawaiite_dec/base/6_final.def.

.. list-table:: Spare clusters of the base layout (um from the die origin)
   :header-rows: 1

   * - Cluster
     - Plan
     - Centre x
     - Centre y
     - Cells
   * - 0
     - small
     - 180.3
     - 2478.5
     - 10
   * - 1
     - small
     - 519.7
     - 2477.9
     - 10
   * - 2
     - small
     - 1089.7
     - 2478.5
     - 10
   * - 3
     - small
     - 1430.1
     - 2478.5
     - 10
   * - 4
     - small
     - 790.2
     - 2441.2
     - 10
   * - 5
     - small
     - 789.8
     - 2258.1
     - 10
   * - 6
     - small
     - 789.8
     - 2078.6
     - 10
   * - 7
     - full
     - 144.0
     - 2004.1
     - 13
   * - 8
     - small
     - 415.1
     - 2003.3
     - 10
   * - 9
     - full
     - 684.1
     - 2004.5
     - 13
   * - 10
     - small
     - 1015.3
     - 2006.8
     - 10
   * - 11
     - full
     - 1285.9
     - 2003.5
     - 13
   * - 12
     - full
     - 1553.8
     - 2007.3
     - 13
   * - 13
     - small
     - 788.6
     - 1900.2
     - 10
   * - 14
     - small
     - 789.8
     - 1721.2
     - 10
   * - 15
     - small
     - 789.9
     - 1541.7
     - 10
   * - 16
     - full
     - 155.6
     - 1506.6
     - 13
   * - 17
     - small
     - 444.6
     - 1506.6
     - 10
   * - 18
     - full
     - 677.0
     - 1505.9
     - 13
   * - 19
     - small
     - 1045.3
     - 1506.6
     - 10
   * - 20
     - full
     - 1334.3
     - 1506.6
     - 13
   * - 21
     - full
     - 1553.5
     - 1506.1
     - 13
   * - 22
     - small
     - 790.2
     - 1358.6
     - 10
   * - 23
     - small
     - 789.8
     - 1178.3
     - 10
   * - 24
     - small
     - 143.7
     - 1004.8
     - 10
   * - 25
     - small
     - 415.0
     - 1003.7
     - 10
   * - 26
     - small
     - 655.4
     - 1002.6
     - 10
   * - 27
     - full
     - 1055.5
     - 1003.2
     - 13
   * - 28
     - full
     - 1325.1
     - 1003.6
     - 13
   * - 29
     - full
     - 1553.0
     - 1004.2
     - 13
   * - 30
     - full
     - 790.2
     - 1001.7
     - 13
   * - 31
     - full
     - 789.4
     - 818.2
     - 13
   * - 32
     - small
     - 789.8
     - 641.4
     - 10
   * - 33
     - full
     - 147.9
     - 500.8
     - 13
   * - 34
     - small
     - 430.1
     - 498.3
     - 10
   * - 35
     - full
     - 684.1
     - 500.6
     - 13
   * - 36
     - small
     - 1029.9
     - 498.3
     - 10
   * - 37
     - full
     - 1308.3
     - 499.5
     - 13
   * - 38
     - full
     - 1553.5
     - 498.5
     - 13
   * - 39
     - small
     - 789.8
     - 461.9
     - 10
   * - 40
     - small
     - 790.4
     - 277.7
     - 10
   * - 41
     - small
     - 789.8
     - 98.5
     - 10
   * - 42
     - full
     - 174.3
     - 26.9
     - 13
   * - 43
     - full
     - 506.8
     - 25.2
     - 13
   * - 44
     - full
     - 693.2
     - 25.2
     - 13
   * - 45
     - full
     - 1045.0
     - 27.5
     - 13
   * - 46
     - full
     - 1374.1
     - 24.4
     - 13
   * - 47
     - full
     - 1553.5
     - 26.5
     - 13
