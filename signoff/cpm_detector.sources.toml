# written by scripts/power_sources.tcl from 2_floorplan.odb
[power]
sources.VDD = [
  ["met5", 21.040, 1887.490],
  ["met5", 2850.280, 1887.490],
  ["met5", 21.040, 1784.730],
  ["met5", 2850.280, 1784.730],
  ["met5", 21.040, 1681.970],
  ["met5", 2850.280, 1681.970],
  ["met5", 21.040, 1579.210],
  ["met5", 2850.280, 1579.210],
  ["met5", 21.040, 1476.450],
  ["met5", 2850.280, 1476.450],
  ["met5", 21.040, 1373.690],
  ["met5", 2850.280, 1373.690],
  ["met5", 21.040, 1270.930],
  ["met5", 2850.280, 1270.930],
  ["met5", 21.040, 1168.170],
  ["met5", 2850.280, 1168.170],
  ["met5", 21.040, 1065.410],
  ["met5", 2850.280, 1065.410],
  ["met5", 21.040, 962.650],
  ["met5", 2850.280, 962.650],
  ["met5", 21.040, 859.890],
  ["met5", 2850.280, 859.890],
  ["met5", 21.040, 757.130],
  ["met5", 2850.280, 757.130],
  ["met5", 21.040, 654.370],
  ["met5", 2850.280, 654.370],
  ["met5", 21.040, 551.610],
  ["met5", 2850.280, 551.610],
  ["met5", 21.040, 448.850],
  ["met5", 2850.280, 448.850],
  ["met5", 21.040, 346.090],
  ["met5", 2850.280, 346.090],
  ["met5", 21.040, 243.330],
  ["met5", 2850.280, 243.330],
  ["met5", 21.040, 140.570],
  ["met5", 2850.280, 140.570],
  ["met5", 21.040, 37.810],
  ["met5", 2850.280, 37.810],
  ["met5", 21.040, 1877.070],
  ["met5", 2850.280, 1877.070],
  ["met5", 21.040, 1774.310],
  ["met5", 2850.280, 1774.310],
  ["met5", 21.040, 1671.550],
  ["met5", 2850.280, 1671.550],
  ["met5", 21.040, 1568.790],
  ["met5", 2850.280, 1568.790],
  ["met5", 21.040, 1466.030],
  ["met5", 2850.280, 1466.030],
  ["met5", 21.040, 1363.270],
  ["met5", 2850.280, 1363.270],
  ["met5", 21.040, 1260.510],
  ["met5", 2850.280, 1260.510],
  ["met5", 21.040, 1157.750],
  ["met5", 2850.280, 1157.750],
  ["met5", 21.040, 1054.990],
  ["met5", 2850.280, 1054.990],
  ["met5", 21.040, 952.230],
  ["met5", 2850.280, 952.230],
  ["met5", 21.040, 849.470],
  ["met5", 2850.280, 849.470],
  ["met5", 21.040, 746.710],
  ["met5", 2850.280, 746.710],
  ["met5", 21.040, 643.950],
  ["met5", 2850.280, 643.950],
  ["met5", 21.040, 541.190],
  ["met5", 2850.280, 541.190],
  ["met5", 21.040, 438.430],
  ["met5", 2850.280, 438.430],
  ["met5", 21.040, 335.670],
  ["met5", 2850.280, 335.670],
  ["met5", 21.040, 232.910],
  ["met5", 2850.280, 232.910],
  ["met5", 21.040, 130.150],
  ["met5", 2850.280, 130.150],
  ["met5", 21.040, 27.390],
  ["met5", 2850.280, 27.390],
]
sources.VSS = [
  ["met5", 20.700, 1890.890],
  ["met5", 2850.280, 1890.890],
  ["met5", 20.700, 1788.130],
  ["met5", 2850.280, 1788.130],
  ["met5", 20.700, 1685.370],
  ["met5", 2850.280, 1685.370],
  ["met5", 20.700, 1582.610],
  ["met5", 2850.280, 1582.610],
  ["met5", 20.700, 1479.850],
  ["met5", 2850.280, 1479.850],
  ["met5", 20.700, 1377.090],
  ["met5", 2850.280, 1377.090],
  ["met5", 20.700, 1274.330],
  ["met5", 2850.280, 1274.330],
  ["met5", 20.700, 1171.570],
  ["met5", 2850.280, 1171.570],
  ["met5", 20.700, 1068.810],
  ["met5", 2850.280, 1068.810],
  ["met5", 20.700, 966.050],
  ["met5", 2850.280, 966.050],
  ["met5", 20.700, 863.290],
  ["met5", 2850.280, 863.290],
  ["met5", 20.700, 760.530],
  ["met5", 2850.280, 760.530],
  ["met5", 20.700, 657.770],
  ["met5", 2850.280, 657.770],
  ["met5", 20.700, 555.010],
  ["met5", 2850.280, 555.010],
  ["met5", 20.700, 452.250],
  ["met5", 2850.280, 452.250],
  ["met5", 20.700, 349.490],
  ["met5", 2850.280, 349.490],
  ["met5", 20.700, 246.730],
  ["met5", 2850.280, 246.730],
  ["met5", 20.700, 143.970],
  ["met5", 2850.280, 143.970],
  ["met5", 20.700, 41.210],
  ["met5", 2850.280, 41.210],
  ["met5", 20.700, 1873.670],
  ["met5", 2850.280, 1873.670],
  ["met5", 20.700, 1770.910],
  ["met5", 2850.280, 1770.910],
  ["met5", 20.700, 1668.150],
  ["met5", 2850.280, 1668.150],
  ["met5", 20.700, 1565.390],
  ["met5", 2850.280, 1565.390],
  ["met5", 20.700, 1462.630],
  ["met5", 2850.280, 1462.630],
  ["met5", 20.700, 1359.870],
  ["met5", 2850.280, 1359.870],
  ["met5", 20.700, 1257.110],
  ["met5", 2850.280, 1257.110],
  ["met5", 20.700, 1154.350],
  ["met5", 2850.280, 1154.350],
  ["met5", 20.700, 1051.590],
  ["met5", 2850.280, 1051.590],
  ["met5", 20.700, 948.830],
  ["met5", 2850.280, 948.830],
  ["met5", 20.700, 846.070],
  ["met5", 2850.280, 846.070],
  ["met5", 20.700, 743.310],
  ["met5", 2850.280, 743.310],
  ["met5", 20.700, 640.550],
  ["met5", 2850.280, 640.550],
  ["met5", 20.700, 537.790],
  ["met5", 2850.280, 537.790],
  ["met5", 20.700, 435.030],
  ["met5", 2850.280, 435.030],
  ["met5", 20.700, 332.270],
  ["met5", 2850.280, 332.270],
  ["met5", 20.700, 229.510],
  ["met5", 2850.280, 229.510],
  ["met5", 20.700, 126.750],
  ["met5", 2850.280, 126.750],
  ["met5", 20.700, 23.990],
  ["met5", 2850.280, 23.990],
]
