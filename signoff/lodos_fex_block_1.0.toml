# Modes and supply feed points of the release 1.0 outline, which release 1.1
# keeps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc", "constraints/lockup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc"]

# IR sources: where the chip's TopMetal2 straps cross the block's TopMetal1
# supply pins. The chip is taken to run its TopMetal2 straps horizontally,
# VDD and VSS alternating 50 um apart (each net at a pitch of 100 um, VDD from
# y = 50 um, VSS from y = 100 um). The pins stand every 50 um per net from
# x = 47.58 um (VDD) and x = 22.58 um (VSS).
[power]
sources.VDD = [
  ["TopMetal1", 47.58, 50.0], ["TopMetal1", 97.58, 50.0], ["TopMetal1", 147.58, 50.0], ["TopMetal1", 197.58, 50.0], ["TopMetal1", 247.58, 50.0], ["TopMetal1", 297.58, 50.0], ["TopMetal1", 347.58, 50.0], ["TopMetal1", 397.58, 50.0], ["TopMetal1", 447.58, 50.0], ["TopMetal1", 497.58, 50.0], ["TopMetal1", 547.58, 50.0], ["TopMetal1", 597.58, 50.0], ["TopMetal1", 647.58, 50.0], ["TopMetal1", 697.58, 50.0], ["TopMetal1", 747.58, 50.0], ["TopMetal1", 797.58, 50.0], ["TopMetal1", 847.58, 50.0], ["TopMetal1", 897.58, 50.0], ["TopMetal1", 947.58, 50.0], ["TopMetal1", 997.58, 50.0], ["TopMetal1", 1047.58, 50.0], ["TopMetal1", 1097.58, 50.0], ["TopMetal1", 1147.58, 50.0], ["TopMetal1", 1197.58, 50.0], ["TopMetal1", 1247.58, 50.0], ["TopMetal1", 1297.58, 50.0], ["TopMetal1", 1347.58, 50.0], ["TopMetal1", 1397.58, 50.0], ["TopMetal1", 1447.58, 50.0], ["TopMetal1", 1497.58, 50.0], ["TopMetal1", 1547.58, 50.0],
  ["TopMetal1", 47.58, 150.0], ["TopMetal1", 97.58, 150.0], ["TopMetal1", 147.58, 150.0], ["TopMetal1", 197.58, 150.0], ["TopMetal1", 247.58, 150.0], ["TopMetal1", 297.58, 150.0], ["TopMetal1", 347.58, 150.0], ["TopMetal1", 397.58, 150.0], ["TopMetal1", 447.58, 150.0], ["TopMetal1", 497.58, 150.0], ["TopMetal1", 547.58, 150.0], ["TopMetal1", 597.58, 150.0], ["TopMetal1", 647.58, 150.0], ["TopMetal1", 697.58, 150.0], ["TopMetal1", 747.58, 150.0], ["TopMetal1", 797.58, 150.0], ["TopMetal1", 847.58, 150.0], ["TopMetal1", 897.58, 150.0], ["TopMetal1", 947.58, 150.0], ["TopMetal1", 997.58, 150.0], ["TopMetal1", 1047.58, 150.0], ["TopMetal1", 1097.58, 150.0], ["TopMetal1", 1147.58, 150.0], ["TopMetal1", 1197.58, 150.0], ["TopMetal1", 1247.58, 150.0], ["TopMetal1", 1297.58, 150.0], ["TopMetal1", 1347.58, 150.0], ["TopMetal1", 1397.58, 150.0], ["TopMetal1", 1447.58, 150.0], ["TopMetal1", 1497.58, 150.0], ["TopMetal1", 1547.58, 150.0],
  ["TopMetal1", 47.58, 250.0], ["TopMetal1", 97.58, 250.0], ["TopMetal1", 147.58, 250.0], ["TopMetal1", 197.58, 250.0], ["TopMetal1", 247.58, 250.0], ["TopMetal1", 297.58, 250.0], ["TopMetal1", 347.58, 250.0], ["TopMetal1", 397.58, 250.0], ["TopMetal1", 447.58, 250.0], ["TopMetal1", 497.58, 250.0], ["TopMetal1", 547.58, 250.0], ["TopMetal1", 597.58, 250.0], ["TopMetal1", 647.58, 250.0], ["TopMetal1", 697.58, 250.0], ["TopMetal1", 747.58, 250.0], ["TopMetal1", 797.58, 250.0], ["TopMetal1", 847.58, 250.0], ["TopMetal1", 897.58, 250.0], ["TopMetal1", 947.58, 250.0], ["TopMetal1", 997.58, 250.0], ["TopMetal1", 1047.58, 250.0], ["TopMetal1", 1097.58, 250.0], ["TopMetal1", 1147.58, 250.0], ["TopMetal1", 1197.58, 250.0], ["TopMetal1", 1247.58, 250.0], ["TopMetal1", 1297.58, 250.0], ["TopMetal1", 1347.58, 250.0], ["TopMetal1", 1397.58, 250.0], ["TopMetal1", 1447.58, 250.0], ["TopMetal1", 1497.58, 250.0], ["TopMetal1", 1547.58, 250.0],
  ["TopMetal1", 47.58, 350.0], ["TopMetal1", 97.58, 350.0], ["TopMetal1", 147.58, 350.0], ["TopMetal1", 197.58, 350.0], ["TopMetal1", 247.58, 350.0], ["TopMetal1", 297.58, 350.0], ["TopMetal1", 347.58, 350.0], ["TopMetal1", 397.58, 350.0], ["TopMetal1", 447.58, 350.0], ["TopMetal1", 497.58, 350.0], ["TopMetal1", 547.58, 350.0], ["TopMetal1", 597.58, 350.0], ["TopMetal1", 647.58, 350.0], ["TopMetal1", 697.58, 350.0], ["TopMetal1", 747.58, 350.0], ["TopMetal1", 797.58, 350.0], ["TopMetal1", 847.58, 350.0], ["TopMetal1", 897.58, 350.0], ["TopMetal1", 947.58, 350.0], ["TopMetal1", 997.58, 350.0], ["TopMetal1", 1047.58, 350.0], ["TopMetal1", 1097.58, 350.0], ["TopMetal1", 1147.58, 350.0], ["TopMetal1", 1197.58, 350.0], ["TopMetal1", 1247.58, 350.0], ["TopMetal1", 1297.58, 350.0], ["TopMetal1", 1347.58, 350.0], ["TopMetal1", 1397.58, 350.0], ["TopMetal1", 1447.58, 350.0], ["TopMetal1", 1497.58, 350.0], ["TopMetal1", 1547.58, 350.0],
  ["TopMetal1", 47.58, 450.0], ["TopMetal1", 97.58, 450.0], ["TopMetal1", 147.58, 450.0], ["TopMetal1", 197.58, 450.0], ["TopMetal1", 247.58, 450.0], ["TopMetal1", 297.58, 450.0], ["TopMetal1", 347.58, 450.0], ["TopMetal1", 397.58, 450.0], ["TopMetal1", 447.58, 450.0], ["TopMetal1", 497.58, 450.0], ["TopMetal1", 547.58, 450.0], ["TopMetal1", 597.58, 450.0], ["TopMetal1", 647.58, 450.0], ["TopMetal1", 697.58, 450.0], ["TopMetal1", 747.58, 450.0], ["TopMetal1", 797.58, 450.0], ["TopMetal1", 847.58, 450.0], ["TopMetal1", 897.58, 450.0], ["TopMetal1", 947.58, 450.0], ["TopMetal1", 997.58, 450.0], ["TopMetal1", 1047.58, 450.0], ["TopMetal1", 1097.58, 450.0], ["TopMetal1", 1147.58, 450.0], ["TopMetal1", 1197.58, 450.0], ["TopMetal1", 1247.58, 450.0], ["TopMetal1", 1297.58, 450.0], ["TopMetal1", 1347.58, 450.0], ["TopMetal1", 1397.58, 450.0], ["TopMetal1", 1447.58, 450.0], ["TopMetal1", 1497.58, 450.0], ["TopMetal1", 1547.58, 450.0],
  ["TopMetal1", 47.58, 550.0], ["TopMetal1", 97.58, 550.0], ["TopMetal1", 147.58, 550.0], ["TopMetal1", 197.58, 550.0], ["TopMetal1", 247.58, 550.0], ["TopMetal1", 297.58, 550.0], ["TopMetal1", 347.58, 550.0], ["TopMetal1", 397.58, 550.0], ["TopMetal1", 447.58, 550.0], ["TopMetal1", 497.58, 550.0], ["TopMetal1", 547.58, 550.0], ["TopMetal1", 597.58, 550.0], ["TopMetal1", 647.58, 550.0], ["TopMetal1", 697.58, 550.0], ["TopMetal1", 747.58, 550.0], ["TopMetal1", 797.58, 550.0], ["TopMetal1", 847.58, 550.0], ["TopMetal1", 897.58, 550.0], ["TopMetal1", 947.58, 550.0], ["TopMetal1", 997.58, 550.0], ["TopMetal1", 1047.58, 550.0], ["TopMetal1", 1097.58, 550.0], ["TopMetal1", 1147.58, 550.0], ["TopMetal1", 1197.58, 550.0], ["TopMetal1", 1247.58, 550.0], ["TopMetal1", 1297.58, 550.0], ["TopMetal1", 1347.58, 550.0], ["TopMetal1", 1397.58, 550.0], ["TopMetal1", 1447.58, 550.0], ["TopMetal1", 1497.58, 550.0], ["TopMetal1", 1547.58, 550.0],
  ["TopMetal1", 47.58, 650.0], ["TopMetal1", 97.58, 650.0], ["TopMetal1", 147.58, 650.0], ["TopMetal1", 197.58, 650.0], ["TopMetal1", 247.58, 650.0], ["TopMetal1", 297.58, 650.0], ["TopMetal1", 347.58, 650.0], ["TopMetal1", 397.58, 650.0], ["TopMetal1", 447.58, 650.0], ["TopMetal1", 497.58, 650.0], ["TopMetal1", 547.58, 650.0], ["TopMetal1", 597.58, 650.0], ["TopMetal1", 647.58, 650.0], ["TopMetal1", 697.58, 650.0], ["TopMetal1", 747.58, 650.0], ["TopMetal1", 797.58, 650.0], ["TopMetal1", 847.58, 650.0], ["TopMetal1", 897.58, 650.0], ["TopMetal1", 947.58, 650.0], ["TopMetal1", 997.58, 650.0], ["TopMetal1", 1047.58, 650.0], ["TopMetal1", 1097.58, 650.0], ["TopMetal1", 1147.58, 650.0], ["TopMetal1", 1197.58, 650.0], ["TopMetal1", 1247.58, 650.0], ["TopMetal1", 1297.58, 650.0], ["TopMetal1", 1347.58, 650.0], ["TopMetal1", 1397.58, 650.0], ["TopMetal1", 1447.58, 650.0], ["TopMetal1", 1497.58, 650.0], ["TopMetal1", 1547.58, 650.0],
  ["TopMetal1", 47.58, 750.0], ["TopMetal1", 97.58, 750.0], ["TopMetal1", 147.58, 750.0], ["TopMetal1", 197.58, 750.0], ["TopMetal1", 247.58, 750.0], ["TopMetal1", 297.58, 750.0], ["TopMetal1", 347.58, 750.0], ["TopMetal1", 397.58, 750.0], ["TopMetal1", 447.58, 750.0], ["TopMetal1", 497.58, 750.0], ["TopMetal1", 547.58, 750.0], ["TopMetal1", 597.58, 750.0], ["TopMetal1", 647.58, 750.0], ["TopMetal1", 697.58, 750.0], ["TopMetal1", 747.58, 750.0], ["TopMetal1", 797.58, 750.0], ["TopMetal1", 847.58, 750.0], ["TopMetal1", 897.58, 750.0], ["TopMetal1", 947.58, 750.0], ["TopMetal1", 997.58, 750.0], ["TopMetal1", 1047.58, 750.0], ["TopMetal1", 1097.58, 750.0], ["TopMetal1", 1147.58, 750.0], ["TopMetal1", 1197.58, 750.0], ["TopMetal1", 1247.58, 750.0], ["TopMetal1", 1297.58, 750.0], ["TopMetal1", 1347.58, 750.0], ["TopMetal1", 1397.58, 750.0], ["TopMetal1", 1447.58, 750.0], ["TopMetal1", 1497.58, 750.0], ["TopMetal1", 1547.58, 750.0],
  ["TopMetal1", 47.58, 850.0], ["TopMetal1", 97.58, 850.0], ["TopMetal1", 147.58, 850.0], ["TopMetal1", 197.58, 850.0], ["TopMetal1", 247.58, 850.0], ["TopMetal1", 297.58, 850.0], ["TopMetal1", 347.58, 850.0], ["TopMetal1", 397.58, 850.0], ["TopMetal1", 447.58, 850.0], ["TopMetal1", 497.58, 850.0], ["TopMetal1", 547.58, 850.0], ["TopMetal1", 597.58, 850.0], ["TopMetal1", 647.58, 850.0], ["TopMetal1", 697.58, 850.0], ["TopMetal1", 747.58, 850.0], ["TopMetal1", 797.58, 850.0], ["TopMetal1", 847.58, 850.0], ["TopMetal1", 897.58, 850.0], ["TopMetal1", 947.58, 850.0], ["TopMetal1", 997.58, 850.0], ["TopMetal1", 1047.58, 850.0], ["TopMetal1", 1097.58, 850.0], ["TopMetal1", 1147.58, 850.0], ["TopMetal1", 1197.58, 850.0], ["TopMetal1", 1247.58, 850.0], ["TopMetal1", 1297.58, 850.0], ["TopMetal1", 1347.58, 850.0], ["TopMetal1", 1397.58, 850.0], ["TopMetal1", 1447.58, 850.0], ["TopMetal1", 1497.58, 850.0], ["TopMetal1", 1547.58, 850.0],
  ["TopMetal1", 47.58, 950.0], ["TopMetal1", 97.58, 950.0], ["TopMetal1", 147.58, 950.0], ["TopMetal1", 197.58, 950.0], ["TopMetal1", 247.58, 950.0], ["TopMetal1", 297.58, 950.0], ["TopMetal1", 347.58, 950.0], ["TopMetal1", 397.58, 950.0], ["TopMetal1", 447.58, 950.0], ["TopMetal1", 497.58, 950.0], ["TopMetal1", 547.58, 950.0], ["TopMetal1", 597.58, 950.0], ["TopMetal1", 647.58, 950.0], ["TopMetal1", 697.58, 950.0], ["TopMetal1", 747.58, 950.0], ["TopMetal1", 797.58, 950.0], ["TopMetal1", 847.58, 950.0], ["TopMetal1", 897.58, 950.0], ["TopMetal1", 947.58, 950.0], ["TopMetal1", 997.58, 950.0], ["TopMetal1", 1047.58, 950.0], ["TopMetal1", 1097.58, 950.0], ["TopMetal1", 1147.58, 950.0], ["TopMetal1", 1197.58, 950.0], ["TopMetal1", 1247.58, 950.0], ["TopMetal1", 1297.58, 950.0], ["TopMetal1", 1347.58, 950.0], ["TopMetal1", 1397.58, 950.0], ["TopMetal1", 1447.58, 950.0], ["TopMetal1", 1497.58, 950.0], ["TopMetal1", 1547.58, 950.0],
  ["TopMetal1", 47.58, 1050.0], ["TopMetal1", 97.58, 1050.0], ["TopMetal1", 147.58, 1050.0], ["TopMetal1", 197.58, 1050.0], ["TopMetal1", 247.58, 1050.0], ["TopMetal1", 297.58, 1050.0], ["TopMetal1", 347.58, 1050.0], ["TopMetal1", 397.58, 1050.0], ["TopMetal1", 447.58, 1050.0], ["TopMetal1", 497.58, 1050.0], ["TopMetal1", 547.58, 1050.0], ["TopMetal1", 597.58, 1050.0], ["TopMetal1", 647.58, 1050.0], ["TopMetal1", 697.58, 1050.0], ["TopMetal1", 747.58, 1050.0], ["TopMetal1", 797.58, 1050.0], ["TopMetal1", 847.58, 1050.0], ["TopMetal1", 897.58, 1050.0], ["TopMetal1", 947.58, 1050.0], ["TopMetal1", 997.58, 1050.0], ["TopMetal1", 1047.58, 1050.0], ["TopMetal1", 1097.58, 1050.0], ["TopMetal1", 1147.58, 1050.0], ["TopMetal1", 1197.58, 1050.0], ["TopMetal1", 1247.58, 1050.0], ["TopMetal1", 1297.58, 1050.0], ["TopMetal1", 1347.58, 1050.0], ["TopMetal1", 1397.58, 1050.0], ["TopMetal1", 1447.58, 1050.0], ["TopMetal1", 1497.58, 1050.0], ["TopMetal1", 1547.58, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 22.58, 100.0], ["TopMetal1", 72.58, 100.0], ["TopMetal1", 122.58, 100.0], ["TopMetal1", 172.58, 100.0], ["TopMetal1", 222.58, 100.0], ["TopMetal1", 272.58, 100.0], ["TopMetal1", 322.58, 100.0], ["TopMetal1", 372.58, 100.0], ["TopMetal1", 422.58, 100.0], ["TopMetal1", 472.58, 100.0], ["TopMetal1", 522.58, 100.0], ["TopMetal1", 572.58, 100.0], ["TopMetal1", 622.58, 100.0], ["TopMetal1", 672.58, 100.0], ["TopMetal1", 722.58, 100.0], ["TopMetal1", 772.58, 100.0], ["TopMetal1", 822.58, 100.0], ["TopMetal1", 872.58, 100.0], ["TopMetal1", 922.58, 100.0], ["TopMetal1", 972.58, 100.0], ["TopMetal1", 1022.58, 100.0], ["TopMetal1", 1072.58, 100.0], ["TopMetal1", 1122.58, 100.0], ["TopMetal1", 1172.58, 100.0], ["TopMetal1", 1222.58, 100.0], ["TopMetal1", 1272.58, 100.0], ["TopMetal1", 1322.58, 100.0], ["TopMetal1", 1372.58, 100.0], ["TopMetal1", 1422.58, 100.0], ["TopMetal1", 1472.58, 100.0], ["TopMetal1", 1522.58, 100.0], ["TopMetal1", 1572.58, 100.0],
  ["TopMetal1", 22.58, 200.0], ["TopMetal1", 72.58, 200.0], ["TopMetal1", 122.58, 200.0], ["TopMetal1", 172.58, 200.0], ["TopMetal1", 222.58, 200.0], ["TopMetal1", 272.58, 200.0], ["TopMetal1", 322.58, 200.0], ["TopMetal1", 372.58, 200.0], ["TopMetal1", 422.58, 200.0], ["TopMetal1", 472.58, 200.0], ["TopMetal1", 522.58, 200.0], ["TopMetal1", 572.58, 200.0], ["TopMetal1", 622.58, 200.0], ["TopMetal1", 672.58, 200.0], ["TopMetal1", 722.58, 200.0], ["TopMetal1", 772.58, 200.0], ["TopMetal1", 822.58, 200.0], ["TopMetal1", 872.58, 200.0], ["TopMetal1", 922.58, 200.0], ["TopMetal1", 972.58, 200.0], ["TopMetal1", 1022.58, 200.0], ["TopMetal1", 1072.58, 200.0], ["TopMetal1", 1122.58, 200.0], ["TopMetal1", 1172.58, 200.0], ["TopMetal1", 1222.58, 200.0], ["TopMetal1", 1272.58, 200.0], ["TopMetal1", 1322.58, 200.0], ["TopMetal1", 1372.58, 200.0], ["TopMetal1", 1422.58, 200.0], ["TopMetal1", 1472.58, 200.0], ["TopMetal1", 1522.58, 200.0], ["TopMetal1", 1572.58, 200.0],
  ["TopMetal1", 22.58, 300.0], ["TopMetal1", 72.58, 300.0], ["TopMetal1", 122.58, 300.0], ["TopMetal1", 172.58, 300.0], ["TopMetal1", 222.58, 300.0], ["TopMetal1", 272.58, 300.0], ["TopMetal1", 322.58, 300.0], ["TopMetal1", 372.58, 300.0], ["TopMetal1", 422.58, 300.0], ["TopMetal1", 472.58, 300.0], ["TopMetal1", 522.58, 300.0], ["TopMetal1", 572.58, 300.0], ["TopMetal1", 622.58, 300.0], ["TopMetal1", 672.58, 300.0], ["TopMetal1", 722.58, 300.0], ["TopMetal1", 772.58, 300.0], ["TopMetal1", 822.58, 300.0], ["TopMetal1", 872.58, 300.0], ["TopMetal1", 922.58, 300.0], ["TopMetal1", 972.58, 300.0], ["TopMetal1", 1022.58, 300.0], ["TopMetal1", 1072.58, 300.0], ["TopMetal1", 1122.58, 300.0], ["TopMetal1", 1172.58, 300.0], ["TopMetal1", 1222.58, 300.0], ["TopMetal1", 1272.58, 300.0], ["TopMetal1", 1322.58, 300.0], ["TopMetal1", 1372.58, 300.0], ["TopMetal1", 1422.58, 300.0], ["TopMetal1", 1472.58, 300.0], ["TopMetal1", 1522.58, 300.0], ["TopMetal1", 1572.58, 300.0],
  ["TopMetal1", 22.58, 400.0], ["TopMetal1", 72.58, 400.0], ["TopMetal1", 122.58, 400.0], ["TopMetal1", 172.58, 400.0], ["TopMetal1", 222.58, 400.0], ["TopMetal1", 272.58, 400.0], ["TopMetal1", 322.58, 400.0], ["TopMetal1", 372.58, 400.0], ["TopMetal1", 422.58, 400.0], ["TopMetal1", 472.58, 400.0], ["TopMetal1", 522.58, 400.0], ["TopMetal1", 572.58, 400.0], ["TopMetal1", 622.58, 400.0], ["TopMetal1", 672.58, 400.0], ["TopMetal1", 722.58, 400.0], ["TopMetal1", 772.58, 400.0], ["TopMetal1", 822.58, 400.0], ["TopMetal1", 872.58, 400.0], ["TopMetal1", 922.58, 400.0], ["TopMetal1", 972.58, 400.0], ["TopMetal1", 1022.58, 400.0], ["TopMetal1", 1072.58, 400.0], ["TopMetal1", 1122.58, 400.0], ["TopMetal1", 1172.58, 400.0], ["TopMetal1", 1222.58, 400.0], ["TopMetal1", 1272.58, 400.0], ["TopMetal1", 1322.58, 400.0], ["TopMetal1", 1372.58, 400.0], ["TopMetal1", 1422.58, 400.0], ["TopMetal1", 1472.58, 400.0], ["TopMetal1", 1522.58, 400.0], ["TopMetal1", 1572.58, 400.0],
  ["TopMetal1", 22.58, 500.0], ["TopMetal1", 72.58, 500.0], ["TopMetal1", 122.58, 500.0], ["TopMetal1", 172.58, 500.0], ["TopMetal1", 222.58, 500.0], ["TopMetal1", 272.58, 500.0], ["TopMetal1", 322.58, 500.0], ["TopMetal1", 372.58, 500.0], ["TopMetal1", 422.58, 500.0], ["TopMetal1", 472.58, 500.0], ["TopMetal1", 522.58, 500.0], ["TopMetal1", 572.58, 500.0], ["TopMetal1", 622.58, 500.0], ["TopMetal1", 672.58, 500.0], ["TopMetal1", 722.58, 500.0], ["TopMetal1", 772.58, 500.0], ["TopMetal1", 822.58, 500.0], ["TopMetal1", 872.58, 500.0], ["TopMetal1", 922.58, 500.0], ["TopMetal1", 972.58, 500.0], ["TopMetal1", 1022.58, 500.0], ["TopMetal1", 1072.58, 500.0], ["TopMetal1", 1122.58, 500.0], ["TopMetal1", 1172.58, 500.0], ["TopMetal1", 1222.58, 500.0], ["TopMetal1", 1272.58, 500.0], ["TopMetal1", 1322.58, 500.0], ["TopMetal1", 1372.58, 500.0], ["TopMetal1", 1422.58, 500.0], ["TopMetal1", 1472.58, 500.0], ["TopMetal1", 1522.58, 500.0], ["TopMetal1", 1572.58, 500.0],
  ["TopMetal1", 22.58, 600.0], ["TopMetal1", 72.58, 600.0], ["TopMetal1", 122.58, 600.0], ["TopMetal1", 172.58, 600.0], ["TopMetal1", 222.58, 600.0], ["TopMetal1", 272.58, 600.0], ["TopMetal1", 322.58, 600.0], ["TopMetal1", 372.58, 600.0], ["TopMetal1", 422.58, 600.0], ["TopMetal1", 472.58, 600.0], ["TopMetal1", 522.58, 600.0], ["TopMetal1", 572.58, 600.0], ["TopMetal1", 622.58, 600.0], ["TopMetal1", 672.58, 600.0], ["TopMetal1", 722.58, 600.0], ["TopMetal1", 772.58, 600.0], ["TopMetal1", 822.58, 600.0], ["TopMetal1", 872.58, 600.0], ["TopMetal1", 922.58, 600.0], ["TopMetal1", 972.58, 600.0], ["TopMetal1", 1022.58, 600.0], ["TopMetal1", 1072.58, 600.0], ["TopMetal1", 1122.58, 600.0], ["TopMetal1", 1172.58, 600.0], ["TopMetal1", 1222.58, 600.0], ["TopMetal1", 1272.58, 600.0], ["TopMetal1", 1322.58, 600.0], ["TopMetal1", 1372.58, 600.0], ["TopMetal1", 1422.58, 600.0], ["TopMetal1", 1472.58, 600.0], ["TopMetal1", 1522.58, 600.0], ["TopMetal1", 1572.58, 600.0],
  ["TopMetal1", 22.58, 700.0], ["TopMetal1", 72.58, 700.0], ["TopMetal1", 122.58, 700.0], ["TopMetal1", 172.58, 700.0], ["TopMetal1", 222.58, 700.0], ["TopMetal1", 272.58, 700.0], ["TopMetal1", 322.58, 700.0], ["TopMetal1", 372.58, 700.0], ["TopMetal1", 422.58, 700.0], ["TopMetal1", 472.58, 700.0], ["TopMetal1", 522.58, 700.0], ["TopMetal1", 572.58, 700.0], ["TopMetal1", 622.58, 700.0], ["TopMetal1", 672.58, 700.0], ["TopMetal1", 722.58, 700.0], ["TopMetal1", 772.58, 700.0], ["TopMetal1", 822.58, 700.0], ["TopMetal1", 872.58, 700.0], ["TopMetal1", 922.58, 700.0], ["TopMetal1", 972.58, 700.0], ["TopMetal1", 1022.58, 700.0], ["TopMetal1", 1072.58, 700.0], ["TopMetal1", 1122.58, 700.0], ["TopMetal1", 1172.58, 700.0], ["TopMetal1", 1222.58, 700.0], ["TopMetal1", 1272.58, 700.0], ["TopMetal1", 1322.58, 700.0], ["TopMetal1", 1372.58, 700.0], ["TopMetal1", 1422.58, 700.0], ["TopMetal1", 1472.58, 700.0], ["TopMetal1", 1522.58, 700.0], ["TopMetal1", 1572.58, 700.0],
  ["TopMetal1", 22.58, 800.0], ["TopMetal1", 72.58, 800.0], ["TopMetal1", 122.58, 800.0], ["TopMetal1", 172.58, 800.0], ["TopMetal1", 222.58, 800.0], ["TopMetal1", 272.58, 800.0], ["TopMetal1", 322.58, 800.0], ["TopMetal1", 372.58, 800.0], ["TopMetal1", 422.58, 800.0], ["TopMetal1", 472.58, 800.0], ["TopMetal1", 522.58, 800.0], ["TopMetal1", 572.58, 800.0], ["TopMetal1", 622.58, 800.0], ["TopMetal1", 672.58, 800.0], ["TopMetal1", 722.58, 800.0], ["TopMetal1", 772.58, 800.0], ["TopMetal1", 822.58, 800.0], ["TopMetal1", 872.58, 800.0], ["TopMetal1", 922.58, 800.0], ["TopMetal1", 972.58, 800.0], ["TopMetal1", 1022.58, 800.0], ["TopMetal1", 1072.58, 800.0], ["TopMetal1", 1122.58, 800.0], ["TopMetal1", 1172.58, 800.0], ["TopMetal1", 1222.58, 800.0], ["TopMetal1", 1272.58, 800.0], ["TopMetal1", 1322.58, 800.0], ["TopMetal1", 1372.58, 800.0], ["TopMetal1", 1422.58, 800.0], ["TopMetal1", 1472.58, 800.0], ["TopMetal1", 1522.58, 800.0], ["TopMetal1", 1572.58, 800.0],
  ["TopMetal1", 22.58, 900.0], ["TopMetal1", 72.58, 900.0], ["TopMetal1", 122.58, 900.0], ["TopMetal1", 172.58, 900.0], ["TopMetal1", 222.58, 900.0], ["TopMetal1", 272.58, 900.0], ["TopMetal1", 322.58, 900.0], ["TopMetal1", 372.58, 900.0], ["TopMetal1", 422.58, 900.0], ["TopMetal1", 472.58, 900.0], ["TopMetal1", 522.58, 900.0], ["TopMetal1", 572.58, 900.0], ["TopMetal1", 622.58, 900.0], ["TopMetal1", 672.58, 900.0], ["TopMetal1", 722.58, 900.0], ["TopMetal1", 772.58, 900.0], ["TopMetal1", 822.58, 900.0], ["TopMetal1", 872.58, 900.0], ["TopMetal1", 922.58, 900.0], ["TopMetal1", 972.58, 900.0], ["TopMetal1", 1022.58, 900.0], ["TopMetal1", 1072.58, 900.0], ["TopMetal1", 1122.58, 900.0], ["TopMetal1", 1172.58, 900.0], ["TopMetal1", 1222.58, 900.0], ["TopMetal1", 1272.58, 900.0], ["TopMetal1", 1322.58, 900.0], ["TopMetal1", 1372.58, 900.0], ["TopMetal1", 1422.58, 900.0], ["TopMetal1", 1472.58, 900.0], ["TopMetal1", 1522.58, 900.0], ["TopMetal1", 1572.58, 900.0],
  ["TopMetal1", 22.58, 1000.0], ["TopMetal1", 72.58, 1000.0], ["TopMetal1", 122.58, 1000.0], ["TopMetal1", 172.58, 1000.0], ["TopMetal1", 222.58, 1000.0], ["TopMetal1", 272.58, 1000.0], ["TopMetal1", 322.58, 1000.0], ["TopMetal1", 372.58, 1000.0], ["TopMetal1", 422.58, 1000.0], ["TopMetal1", 472.58, 1000.0], ["TopMetal1", 522.58, 1000.0], ["TopMetal1", 572.58, 1000.0], ["TopMetal1", 622.58, 1000.0], ["TopMetal1", 672.58, 1000.0], ["TopMetal1", 722.58, 1000.0], ["TopMetal1", 772.58, 1000.0], ["TopMetal1", 822.58, 1000.0], ["TopMetal1", 872.58, 1000.0], ["TopMetal1", 922.58, 1000.0], ["TopMetal1", 972.58, 1000.0], ["TopMetal1", 1022.58, 1000.0], ["TopMetal1", 1072.58, 1000.0], ["TopMetal1", 1122.58, 1000.0], ["TopMetal1", 1172.58, 1000.0], ["TopMetal1", 1222.58, 1000.0], ["TopMetal1", 1272.58, 1000.0], ["TopMetal1", 1322.58, 1000.0], ["TopMetal1", 1372.58, 1000.0], ["TopMetal1", 1422.58, 1000.0], ["TopMetal1", 1472.58, 1000.0], ["TopMetal1", 1522.58, 1000.0], ["TopMetal1", 1572.58, 1000.0],
]
