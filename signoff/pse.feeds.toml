# Supply feed points of the static drop, written by scripts/feed_points.tcl from the final DEF.
# A TopMetal2 strap of the top every 100 um for each supply, VDD first at 50 um and VSS at 100 um.

[power]
sources.VDD = [
  ["TopMetal1", 33.200, 50.000],
  ["TopMetal1", 33.200, 150.000],
  ["TopMetal1", 33.200, 250.000],
  ["TopMetal1", 33.200, 350.000],
  ["TopMetal1", 33.200, 450.000],
  ["TopMetal1", 33.200, 550.000],
  ["TopMetal1", 33.200, 650.000],
  ["TopMetal1", 33.200, 750.000],
  ["TopMetal1", 33.200, 850.000],
  ["TopMetal1", 33.200, 950.000],
  ["TopMetal1", 33.200, 1050.000],
  ["TopMetal1", 33.200, 1150.000],
  ["TopMetal1", 33.200, 1250.000],
  ["TopMetal1", 33.200, 1350.000],
  ["TopMetal1", 108.800, 50.000],
  ["TopMetal1", 108.800, 150.000],
  ["TopMetal1", 108.800, 250.000],
  ["TopMetal1", 108.800, 350.000],
  ["TopMetal1", 108.800, 450.000],
  ["TopMetal1", 108.800, 550.000],
  ["TopMetal1", 108.800, 650.000],
  ["TopMetal1", 108.800, 750.000],
  ["TopMetal1", 108.800, 850.000],
  ["TopMetal1", 108.800, 950.000],
  ["TopMetal1", 108.800, 1050.000],
  ["TopMetal1", 108.800, 1150.000],
  ["TopMetal1", 108.800, 1250.000],
  ["TopMetal1", 108.800, 1350.000],
  ["TopMetal1", 184.400, 50.000],
  ["TopMetal1", 184.400, 150.000],
  ["TopMetal1", 184.400, 250.000],
  ["TopMetal1", 184.400, 350.000],
  ["TopMetal1", 184.400, 450.000],
  ["TopMetal1", 184.400, 550.000],
  ["TopMetal1", 184.400, 650.000],
  ["TopMetal1", 184.400, 750.000],
  ["TopMetal1", 184.400, 850.000],
  ["TopMetal1", 184.400, 950.000],
  ["TopMetal1", 184.400, 1050.000],
  ["TopMetal1", 184.400, 1150.000],
  ["TopMetal1", 184.400, 1250.000],
  ["TopMetal1", 184.400, 1350.000],
  ["TopMetal1", 260.000, 50.000],
  ["TopMetal1", 260.000, 150.000],
  ["TopMetal1", 260.000, 250.000],
  ["TopMetal1", 260.000, 350.000],
  ["TopMetal1", 260.000, 450.000],
  ["TopMetal1", 260.000, 550.000],
  ["TopMetal1", 260.000, 650.000],
  ["TopMetal1", 260.000, 750.000],
  ["TopMetal1", 260.000, 850.000],
  ["TopMetal1", 260.000, 950.000],
  ["TopMetal1", 260.000, 1050.000],
  ["TopMetal1", 260.000, 1150.000],
  ["TopMetal1", 260.000, 1250.000],
  ["TopMetal1", 260.000, 1350.000],
  ["TopMetal1", 335.600, 50.000],
  ["TopMetal1", 335.600, 150.000],
  ["TopMetal1", 335.600, 250.000],
  ["TopMetal1", 335.600, 350.000],
  ["TopMetal1", 335.600, 450.000],
  ["TopMetal1", 335.600, 550.000],
  ["TopMetal1", 335.600, 650.000],
  ["TopMetal1", 335.600, 750.000],
  ["TopMetal1", 335.600, 850.000],
  ["TopMetal1", 335.600, 950.000],
  ["TopMetal1", 335.600, 1050.000],
  ["TopMetal1", 335.600, 1150.000],
  ["TopMetal1", 335.600, 1250.000],
  ["TopMetal1", 335.600, 1350.000],
  ["TopMetal1", 411.200, 50.000],
  ["TopMetal1", 411.200, 150.000],
  ["TopMetal1", 411.200, 250.000],
  ["TopMetal1", 411.200, 350.000],
  ["TopMetal1", 411.200, 450.000],
  ["TopMetal1", 411.200, 550.000],
  ["TopMetal1", 411.200, 650.000],
  ["TopMetal1", 411.200, 750.000],
  ["TopMetal1", 411.200, 850.000],
  ["TopMetal1", 411.200, 950.000],
  ["TopMetal1", 411.200, 1050.000],
  ["TopMetal1", 411.200, 1150.000],
  ["TopMetal1", 411.200, 1250.000],
  ["TopMetal1", 411.200, 1350.000],
  ["TopMetal1", 486.800, 50.000],
  ["TopMetal1", 486.800, 150.000],
  ["TopMetal1", 486.800, 250.000],
  ["TopMetal1", 486.800, 350.000],
  ["TopMetal1", 486.800, 450.000],
  ["TopMetal1", 486.800, 550.000],
  ["TopMetal1", 486.800, 650.000],
  ["TopMetal1", 486.800, 750.000],
  ["TopMetal1", 486.800, 850.000],
  ["TopMetal1", 486.800, 950.000],
  ["TopMetal1", 486.800, 1050.000],
  ["TopMetal1", 486.800, 1150.000],
  ["TopMetal1", 486.800, 1250.000],
  ["TopMetal1", 486.800, 1350.000],
  ["TopMetal1", 562.400, 50.000],
  ["TopMetal1", 562.400, 150.000],
  ["TopMetal1", 562.400, 250.000],
  ["TopMetal1", 562.400, 350.000],
  ["TopMetal1", 562.400, 450.000],
  ["TopMetal1", 562.400, 550.000],
  ["TopMetal1", 562.400, 650.000],
  ["TopMetal1", 562.400, 750.000],
  ["TopMetal1", 562.400, 850.000],
  ["TopMetal1", 562.400, 950.000],
  ["TopMetal1", 562.400, 1050.000],
  ["TopMetal1", 562.400, 1150.000],
  ["TopMetal1", 562.400, 1250.000],
  ["TopMetal1", 562.400, 1350.000],
  ["TopMetal1", 638.000, 50.000],
  ["TopMetal1", 638.000, 150.000],
  ["TopMetal1", 638.000, 250.000],
  ["TopMetal1", 638.000, 350.000],
  ["TopMetal1", 638.000, 450.000],
  ["TopMetal1", 638.000, 550.000],
  ["TopMetal1", 638.000, 650.000],
  ["TopMetal1", 638.000, 750.000],
  ["TopMetal1", 638.000, 850.000],
  ["TopMetal1", 638.000, 950.000],
  ["TopMetal1", 638.000, 1050.000],
  ["TopMetal1", 638.000, 1150.000],
  ["TopMetal1", 638.000, 1250.000],
  ["TopMetal1", 638.000, 1350.000],
  ["TopMetal1", 713.600, 50.000],
  ["TopMetal1", 713.600, 150.000],
  ["TopMetal1", 713.600, 250.000],
  ["TopMetal1", 713.600, 350.000],
  ["TopMetal1", 713.600, 450.000],
  ["TopMetal1", 713.600, 550.000],
  ["TopMetal1", 713.600, 650.000],
  ["TopMetal1", 713.600, 750.000],
  ["TopMetal1", 713.600, 850.000],
  ["TopMetal1", 713.600, 950.000],
  ["TopMetal1", 713.600, 1050.000],
  ["TopMetal1", 713.600, 1150.000],
  ["TopMetal1", 713.600, 1250.000],
  ["TopMetal1", 713.600, 1350.000],
  ["TopMetal1", 789.200, 50.000],
  ["TopMetal1", 789.200, 150.000],
  ["TopMetal1", 789.200, 250.000],
  ["TopMetal1", 789.200, 350.000],
  ["TopMetal1", 789.200, 450.000],
  ["TopMetal1", 789.200, 550.000],
  ["TopMetal1", 789.200, 650.000],
  ["TopMetal1", 789.200, 750.000],
  ["TopMetal1", 789.200, 850.000],
  ["TopMetal1", 789.200, 950.000],
  ["TopMetal1", 789.200, 1050.000],
  ["TopMetal1", 789.200, 1150.000],
  ["TopMetal1", 789.200, 1250.000],
  ["TopMetal1", 789.200, 1350.000],
  ["TopMetal1", 864.800, 50.000],
  ["TopMetal1", 864.800, 150.000],
  ["TopMetal1", 864.800, 250.000],
  ["TopMetal1", 864.800, 350.000],
  ["TopMetal1", 864.800, 450.000],
  ["TopMetal1", 864.800, 550.000],
  ["TopMetal1", 864.800, 650.000],
  ["TopMetal1", 864.800, 750.000],
  ["TopMetal1", 864.800, 850.000],
  ["TopMetal1", 864.800, 950.000],
  ["TopMetal1", 864.800, 1050.000],
  ["TopMetal1", 864.800, 1150.000],
  ["TopMetal1", 864.800, 1250.000],
  ["TopMetal1", 864.800, 1350.000],
  ["TopMetal1", 940.400, 50.000],
  ["TopMetal1", 940.400, 150.000],
  ["TopMetal1", 940.400, 250.000],
  ["TopMetal1", 940.400, 350.000],
  ["TopMetal1", 940.400, 450.000],
  ["TopMetal1", 940.400, 550.000],
  ["TopMetal1", 940.400, 650.000],
  ["TopMetal1", 940.400, 750.000],
  ["TopMetal1", 940.400, 850.000],
  ["TopMetal1", 940.400, 950.000],
  ["TopMetal1", 940.400, 1050.000],
  ["TopMetal1", 940.400, 1150.000],
  ["TopMetal1", 940.400, 1250.000],
  ["TopMetal1", 940.400, 1350.000],
  ["TopMetal1", 1016.000, 50.000],
  ["TopMetal1", 1016.000, 150.000],
  ["TopMetal1", 1016.000, 250.000],
  ["TopMetal1", 1016.000, 350.000],
  ["TopMetal1", 1016.000, 450.000],
  ["TopMetal1", 1016.000, 550.000],
  ["TopMetal1", 1016.000, 650.000],
  ["TopMetal1", 1016.000, 750.000],
  ["TopMetal1", 1016.000, 850.000],
  ["TopMetal1", 1016.000, 950.000],
  ["TopMetal1", 1016.000, 1050.000],
  ["TopMetal1", 1016.000, 1150.000],
  ["TopMetal1", 1016.000, 1250.000],
  ["TopMetal1", 1016.000, 1350.000],
  ["TopMetal1", 1091.600, 50.000],
  ["TopMetal1", 1091.600, 150.000],
  ["TopMetal1", 1091.600, 250.000],
  ["TopMetal1", 1091.600, 350.000],
  ["TopMetal1", 1091.600, 450.000],
  ["TopMetal1", 1091.600, 550.000],
  ["TopMetal1", 1091.600, 650.000],
  ["TopMetal1", 1091.600, 750.000],
  ["TopMetal1", 1091.600, 850.000],
  ["TopMetal1", 1091.600, 950.000],
  ["TopMetal1", 1091.600, 1050.000],
  ["TopMetal1", 1091.600, 1150.000],
  ["TopMetal1", 1091.600, 1250.000],
  ["TopMetal1", 1091.600, 1350.000],
  ["TopMetal1", 1167.200, 50.000],
  ["TopMetal1", 1167.200, 150.000],
  ["TopMetal1", 1167.200, 250.000],
  ["TopMetal1", 1167.200, 350.000],
  ["TopMetal1", 1167.200, 450.000],
  ["TopMetal1", 1167.200, 550.000],
  ["TopMetal1", 1167.200, 650.000],
  ["TopMetal1", 1167.200, 750.000],
  ["TopMetal1", 1167.200, 850.000],
  ["TopMetal1", 1167.200, 950.000],
  ["TopMetal1", 1167.200, 1050.000],
  ["TopMetal1", 1167.200, 1150.000],
  ["TopMetal1", 1167.200, 1250.000],
  ["TopMetal1", 1167.200, 1350.000],
  ["TopMetal1", 1242.800, 50.000],
  ["TopMetal1", 1242.800, 150.000],
  ["TopMetal1", 1242.800, 250.000],
  ["TopMetal1", 1242.800, 350.000],
  ["TopMetal1", 1242.800, 450.000],
  ["TopMetal1", 1242.800, 550.000],
  ["TopMetal1", 1242.800, 650.000],
  ["TopMetal1", 1242.800, 750.000],
  ["TopMetal1", 1242.800, 850.000],
  ["TopMetal1", 1242.800, 950.000],
  ["TopMetal1", 1242.800, 1050.000],
  ["TopMetal1", 1242.800, 1150.000],
  ["TopMetal1", 1242.800, 1250.000],
  ["TopMetal1", 1242.800, 1350.000],
  ["TopMetal1", 1318.400, 50.000],
  ["TopMetal1", 1318.400, 150.000],
  ["TopMetal1", 1318.400, 250.000],
  ["TopMetal1", 1318.400, 350.000],
  ["TopMetal1", 1318.400, 450.000],
  ["TopMetal1", 1318.400, 550.000],
  ["TopMetal1", 1318.400, 650.000],
  ["TopMetal1", 1318.400, 750.000],
  ["TopMetal1", 1318.400, 850.000],
  ["TopMetal1", 1318.400, 950.000],
  ["TopMetal1", 1318.400, 1050.000],
  ["TopMetal1", 1318.400, 1150.000],
  ["TopMetal1", 1318.400, 1250.000],
  ["TopMetal1", 1318.400, 1350.000],
  ["TopMetal1", 1394.000, 50.000],
  ["TopMetal1", 1394.000, 150.000],
  ["TopMetal1", 1394.000, 250.000],
  ["TopMetal1", 1394.000, 350.000],
  ["TopMetal1", 1394.000, 450.000],
  ["TopMetal1", 1394.000, 550.000],
  ["TopMetal1", 1394.000, 650.000],
  ["TopMetal1", 1394.000, 750.000],
  ["TopMetal1", 1394.000, 850.000],
  ["TopMetal1", 1394.000, 950.000],
  ["TopMetal1", 1394.000, 1050.000],
  ["TopMetal1", 1394.000, 1150.000],
  ["TopMetal1", 1394.000, 1250.000],
  ["TopMetal1", 1394.000, 1350.000],
  ["TopMetal1", 1469.600, 50.000],
  ["TopMetal1", 1469.600, 150.000],
  ["TopMetal1", 1469.600, 250.000],
  ["TopMetal1", 1469.600, 350.000],
  ["TopMetal1", 1469.600, 450.000],
  ["TopMetal1", 1469.600, 550.000],
  ["TopMetal1", 1469.600, 650.000],
  ["TopMetal1", 1469.600, 750.000],
  ["TopMetal1", 1469.600, 850.000],
  ["TopMetal1", 1469.600, 950.000],
  ["TopMetal1", 1469.600, 1050.000],
  ["TopMetal1", 1469.600, 1150.000],
  ["TopMetal1", 1469.600, 1250.000],
  ["TopMetal1", 1469.600, 1350.000],
  ["TopMetal1", 1545.200, 50.000],
  ["TopMetal1", 1545.200, 150.000],
  ["TopMetal1", 1545.200, 250.000],
  ["TopMetal1", 1545.200, 350.000],
  ["TopMetal1", 1545.200, 450.000],
  ["TopMetal1", 1545.200, 550.000],
  ["TopMetal1", 1545.200, 650.000],
  ["TopMetal1", 1545.200, 750.000],
  ["TopMetal1", 1545.200, 850.000],
  ["TopMetal1", 1545.200, 950.000],
  ["TopMetal1", 1545.200, 1050.000],
  ["TopMetal1", 1545.200, 1150.000],
  ["TopMetal1", 1545.200, 1250.000],
  ["TopMetal1", 1545.200, 1350.000],
  ["TopMetal1", 1620.800, 50.000],
  ["TopMetal1", 1620.800, 150.000],
  ["TopMetal1", 1620.800, 250.000],
  ["TopMetal1", 1620.800, 350.000],
  ["TopMetal1", 1620.800, 450.000],
  ["TopMetal1", 1620.800, 550.000],
  ["TopMetal1", 1620.800, 650.000],
  ["TopMetal1", 1620.800, 750.000],
  ["TopMetal1", 1620.800, 850.000],
  ["TopMetal1", 1620.800, 950.000],
  ["TopMetal1", 1620.800, 1050.000],
  ["TopMetal1", 1620.800, 1150.000],
  ["TopMetal1", 1620.800, 1250.000],
  ["TopMetal1", 1620.800, 1350.000],
  ["TopMetal1", 1696.400, 50.000],
  ["TopMetal1", 1696.400, 150.000],
  ["TopMetal1", 1696.400, 250.000],
  ["TopMetal1", 1696.400, 350.000],
  ["TopMetal1", 1696.400, 450.000],
  ["TopMetal1", 1696.400, 550.000],
  ["TopMetal1", 1696.400, 650.000],
  ["TopMetal1", 1696.400, 750.000],
  ["TopMetal1", 1696.400, 850.000],
  ["TopMetal1", 1696.400, 950.000],
  ["TopMetal1", 1696.400, 1050.000],
  ["TopMetal1", 1696.400, 1150.000],
  ["TopMetal1", 1696.400, 1250.000],
  ["TopMetal1", 1696.400, 1350.000],
  ["TopMetal1", 1772.000, 50.000],
  ["TopMetal1", 1772.000, 150.000],
  ["TopMetal1", 1772.000, 250.000],
  ["TopMetal1", 1772.000, 350.000],
  ["TopMetal1", 1772.000, 450.000],
  ["TopMetal1", 1772.000, 550.000],
  ["TopMetal1", 1772.000, 650.000],
  ["TopMetal1", 1772.000, 750.000],
  ["TopMetal1", 1772.000, 850.000],
  ["TopMetal1", 1772.000, 950.000],
  ["TopMetal1", 1772.000, 1050.000],
  ["TopMetal1", 1772.000, 1150.000],
  ["TopMetal1", 1772.000, 1250.000],
  ["TopMetal1", 1772.000, 1350.000],
  ["TopMetal1", 1847.600, 50.000],
  ["TopMetal1", 1847.600, 150.000],
  ["TopMetal1", 1847.600, 250.000],
  ["TopMetal1", 1847.600, 350.000],
  ["TopMetal1", 1847.600, 450.000],
  ["TopMetal1", 1847.600, 550.000],
  ["TopMetal1", 1847.600, 650.000],
  ["TopMetal1", 1847.600, 750.000],
  ["TopMetal1", 1847.600, 850.000],
  ["TopMetal1", 1847.600, 950.000],
  ["TopMetal1", 1847.600, 1050.000],
  ["TopMetal1", 1847.600, 1150.000],
  ["TopMetal1", 1847.600, 1250.000],
  ["TopMetal1", 1847.600, 1350.000],
  ["TopMetal1", 1923.200, 50.000],
  ["TopMetal1", 1923.200, 150.000],
  ["TopMetal1", 1923.200, 250.000],
  ["TopMetal1", 1923.200, 350.000],
  ["TopMetal1", 1923.200, 450.000],
  ["TopMetal1", 1923.200, 550.000],
  ["TopMetal1", 1923.200, 650.000],
  ["TopMetal1", 1923.200, 750.000],
  ["TopMetal1", 1923.200, 850.000],
  ["TopMetal1", 1923.200, 950.000],
  ["TopMetal1", 1923.200, 1050.000],
  ["TopMetal1", 1923.200, 1150.000],
  ["TopMetal1", 1923.200, 1250.000],
  ["TopMetal1", 1923.200, 1350.000],
  ["TopMetal1", 1998.800, 50.000],
  ["TopMetal1", 1998.800, 150.000],
  ["TopMetal1", 1998.800, 250.000],
  ["TopMetal1", 1998.800, 350.000],
  ["TopMetal1", 1998.800, 450.000],
  ["TopMetal1", 1998.800, 550.000],
  ["TopMetal1", 1998.800, 650.000],
  ["TopMetal1", 1998.800, 750.000],
  ["TopMetal1", 1998.800, 850.000],
  ["TopMetal1", 1998.800, 950.000],
  ["TopMetal1", 1998.800, 1050.000],
  ["TopMetal1", 1998.800, 1150.000],
  ["TopMetal1", 1998.800, 1250.000],
  ["TopMetal1", 1998.800, 1350.000],
  ["TopMetal1", 2074.400, 50.000],
  ["TopMetal1", 2074.400, 150.000],
  ["TopMetal1", 2074.400, 250.000],
  ["TopMetal1", 2074.400, 350.000],
  ["TopMetal1", 2074.400, 450.000],
  ["TopMetal1", 2074.400, 550.000],
  ["TopMetal1", 2074.400, 650.000],
  ["TopMetal1", 2074.400, 750.000],
  ["TopMetal1", 2074.400, 850.000],
  ["TopMetal1", 2074.400, 950.000],
  ["TopMetal1", 2074.400, 1050.000],
  ["TopMetal1", 2074.400, 1150.000],
  ["TopMetal1", 2074.400, 1250.000],
  ["TopMetal1", 2074.400, 1350.000]
]
sources.VSS = [
  ["TopMetal1", 23.200, 100.000],
  ["TopMetal1", 23.200, 200.000],
  ["TopMetal1", 23.200, 300.000],
  ["TopMetal1", 23.200, 400.000],
  ["TopMetal1", 23.200, 500.000],
  ["TopMetal1", 23.200, 600.000],
  ["TopMetal1", 23.200, 700.000],
  ["TopMetal1", 23.200, 800.000],
  ["TopMetal1", 23.200, 900.000],
  ["TopMetal1", 23.200, 1000.000],
  ["TopMetal1", 23.200, 1100.000],
  ["TopMetal1", 23.200, 1200.000],
  ["TopMetal1", 23.200, 1300.000],
  ["TopMetal1", 23.200, 1400.000],
  ["TopMetal1", 98.800, 100.000],
  ["TopMetal1", 98.800, 200.000],
  ["TopMetal1", 98.800, 300.000],
  ["TopMetal1", 98.800, 400.000],
  ["TopMetal1", 98.800, 500.000],
  ["TopMetal1", 98.800, 600.000],
  ["TopMetal1", 98.800, 700.000],
  ["TopMetal1", 98.800, 800.000],
  ["TopMetal1", 98.800, 900.000],
  ["TopMetal1", 98.800, 1000.000],
  ["TopMetal1", 98.800, 1100.000],
  ["TopMetal1", 98.800, 1200.000],
  ["TopMetal1", 98.800, 1300.000],
  ["TopMetal1", 98.800, 1400.000],
  ["TopMetal1", 174.400, 100.000],
  ["TopMetal1", 174.400, 200.000],
  ["TopMetal1", 174.400, 300.000],
  ["TopMetal1", 174.400, 400.000],
  ["TopMetal1", 174.400, 500.000],
  ["TopMetal1", 174.400, 600.000],
  ["TopMetal1", 174.400, 700.000],
  ["TopMetal1", 174.400, 800.000],
  ["TopMetal1", 174.400, 900.000],
  ["TopMetal1", 174.400, 1000.000],
  ["TopMetal1", 174.400, 1100.000],
  ["TopMetal1", 174.400, 1200.000],
  ["TopMetal1", 174.400, 1300.000],
  ["TopMetal1", 174.400, 1400.000],
  ["TopMetal1", 250.000, 100.000],
  ["TopMetal1", 250.000, 200.000],
  ["TopMetal1", 250.000, 300.000],
  ["TopMetal1", 250.000, 400.000],
  ["TopMetal1", 250.000, 500.000],
  ["TopMetal1", 250.000, 600.000],
  ["TopMetal1", 250.000, 700.000],
  ["TopMetal1", 250.000, 800.000],
  ["TopMetal1", 250.000, 900.000],
  ["TopMetal1", 250.000, 1000.000],
  ["TopMetal1", 250.000, 1100.000],
  ["TopMetal1", 250.000, 1200.000],
  ["TopMetal1", 250.000, 1300.000],
  ["TopMetal1", 250.000, 1400.000],
  ["TopMetal1", 325.600, 100.000],
  ["TopMetal1", 325.600, 200.000],
  ["TopMetal1", 325.600, 300.000],
  ["TopMetal1", 325.600, 400.000],
  ["TopMetal1", 325.600, 500.000],
  ["TopMetal1", 325.600, 600.000],
  ["TopMetal1", 325.600, 700.000],
  ["TopMetal1", 325.600, 800.000],
  ["TopMetal1", 325.600, 900.000],
  ["TopMetal1", 325.600, 1000.000],
  ["TopMetal1", 325.600, 1100.000],
  ["TopMetal1", 325.600, 1200.000],
  ["TopMetal1", 325.600, 1300.000],
  ["TopMetal1", 325.600, 1400.000],
  ["TopMetal1", 401.200, 100.000],
  ["TopMetal1", 401.200, 200.000],
  ["TopMetal1", 401.200, 300.000],
  ["TopMetal1", 401.200, 400.000],
  ["TopMetal1", 401.200, 500.000],
  ["TopMetal1", 401.200, 600.000],
  ["TopMetal1", 401.200, 700.000],
  ["TopMetal1", 401.200, 800.000],
  ["TopMetal1", 401.200, 900.000],
  ["TopMetal1", 401.200, 1000.000],
  ["TopMetal1", 401.200, 1100.000],
  ["TopMetal1", 401.200, 1200.000],
  ["TopMetal1", 401.200, 1300.000],
  ["TopMetal1", 401.200, 1400.000],
  ["TopMetal1", 476.800, 100.000],
  ["TopMetal1", 476.800, 200.000],
  ["TopMetal1", 476.800, 300.000],
  ["TopMetal1", 476.800, 400.000],
  ["TopMetal1", 476.800, 500.000],
  ["TopMetal1", 476.800, 600.000],
  ["TopMetal1", 476.800, 700.000],
  ["TopMetal1", 476.800, 800.000],
  ["TopMetal1", 476.800, 900.000],
  ["TopMetal1", 476.800, 1000.000],
  ["TopMetal1", 476.800, 1100.000],
  ["TopMetal1", 476.800, 1200.000],
  ["TopMetal1", 476.800, 1300.000],
  ["TopMetal1", 476.800, 1400.000],
  ["TopMetal1", 552.400, 100.000],
  ["TopMetal1", 552.400, 200.000],
  ["TopMetal1", 552.400, 300.000],
  ["TopMetal1", 552.400, 400.000],
  ["TopMetal1", 552.400, 500.000],
  ["TopMetal1", 552.400, 600.000],
  ["TopMetal1", 552.400, 700.000],
  ["TopMetal1", 552.400, 800.000],
  ["TopMetal1", 552.400, 900.000],
  ["TopMetal1", 552.400, 1000.000],
  ["TopMetal1", 552.400, 1100.000],
  ["TopMetal1", 552.400, 1200.000],
  ["TopMetal1", 552.400, 1300.000],
  ["TopMetal1", 552.400, 1400.000],
  ["TopMetal1", 628.000, 100.000],
  ["TopMetal1", 628.000, 200.000],
  ["TopMetal1", 628.000, 300.000],
  ["TopMetal1", 628.000, 400.000],
  ["TopMetal1", 628.000, 500.000],
  ["TopMetal1", 628.000, 600.000],
  ["TopMetal1", 628.000, 700.000],
  ["TopMetal1", 628.000, 800.000],
  ["TopMetal1", 628.000, 900.000],
  ["TopMetal1", 628.000, 1000.000],
  ["TopMetal1", 628.000, 1100.000],
  ["TopMetal1", 628.000, 1200.000],
  ["TopMetal1", 628.000, 1300.000],
  ["TopMetal1", 628.000, 1400.000],
  ["TopMetal1", 703.600, 100.000],
  ["TopMetal1", 703.600, 200.000],
  ["TopMetal1", 703.600, 300.000],
  ["TopMetal1", 703.600, 400.000],
  ["TopMetal1", 703.600, 500.000],
  ["TopMetal1", 703.600, 600.000],
  ["TopMetal1", 703.600, 700.000],
  ["TopMetal1", 703.600, 800.000],
  ["TopMetal1", 703.600, 900.000],
  ["TopMetal1", 703.600, 1000.000],
  ["TopMetal1", 703.600, 1100.000],
  ["TopMetal1", 703.600, 1200.000],
  ["TopMetal1", 703.600, 1300.000],
  ["TopMetal1", 703.600, 1400.000],
  ["TopMetal1", 779.200, 100.000],
  ["TopMetal1", 779.200, 200.000],
  ["TopMetal1", 779.200, 300.000],
  ["TopMetal1", 779.200, 400.000],
  ["TopMetal1", 779.200, 500.000],
  ["TopMetal1", 779.200, 600.000],
  ["TopMetal1", 779.200, 700.000],
  ["TopMetal1", 779.200, 800.000],
  ["TopMetal1", 779.200, 900.000],
  ["TopMetal1", 779.200, 1000.000],
  ["TopMetal1", 779.200, 1100.000],
  ["TopMetal1", 779.200, 1200.000],
  ["TopMetal1", 779.200, 1300.000],
  ["TopMetal1", 779.200, 1400.000],
  ["TopMetal1", 854.800, 100.000],
  ["TopMetal1", 854.800, 200.000],
  ["TopMetal1", 854.800, 300.000],
  ["TopMetal1", 854.800, 400.000],
  ["TopMetal1", 854.800, 500.000],
  ["TopMetal1", 854.800, 600.000],
  ["TopMetal1", 854.800, 700.000],
  ["TopMetal1", 854.800, 800.000],
  ["TopMetal1", 854.800, 900.000],
  ["TopMetal1", 854.800, 1000.000],
  ["TopMetal1", 854.800, 1100.000],
  ["TopMetal1", 854.800, 1200.000],
  ["TopMetal1", 854.800, 1300.000],
  ["TopMetal1", 854.800, 1400.000],
  ["TopMetal1", 930.400, 100.000],
  ["TopMetal1", 930.400, 200.000],
  ["TopMetal1", 930.400, 300.000],
  ["TopMetal1", 930.400, 400.000],
  ["TopMetal1", 930.400, 500.000],
  ["TopMetal1", 930.400, 600.000],
  ["TopMetal1", 930.400, 700.000],
  ["TopMetal1", 930.400, 800.000],
  ["TopMetal1", 930.400, 900.000],
  ["TopMetal1", 930.400, 1000.000],
  ["TopMetal1", 930.400, 1100.000],
  ["TopMetal1", 930.400, 1200.000],
  ["TopMetal1", 930.400, 1300.000],
  ["TopMetal1", 930.400, 1400.000],
  ["TopMetal1", 1006.000, 100.000],
  ["TopMetal1", 1006.000, 200.000],
  ["TopMetal1", 1006.000, 300.000],
  ["TopMetal1", 1006.000, 400.000],
  ["TopMetal1", 1006.000, 500.000],
  ["TopMetal1", 1006.000, 600.000],
  ["TopMetal1", 1006.000, 700.000],
  ["TopMetal1", 1006.000, 800.000],
  ["TopMetal1", 1006.000, 900.000],
  ["TopMetal1", 1006.000, 1000.000],
  ["TopMetal1", 1006.000, 1100.000],
  ["TopMetal1", 1006.000, 1200.000],
  ["TopMetal1", 1006.000, 1300.000],
  ["TopMetal1", 1006.000, 1400.000],
  ["TopMetal1", 1081.600, 100.000],
  ["TopMetal1", 1081.600, 200.000],
  ["TopMetal1", 1081.600, 300.000],
  ["TopMetal1", 1081.600, 400.000],
  ["TopMetal1", 1081.600, 500.000],
  ["TopMetal1", 1081.600, 600.000],
  ["TopMetal1", 1081.600, 700.000],
  ["TopMetal1", 1081.600, 800.000],
  ["TopMetal1", 1081.600, 900.000],
  ["TopMetal1", 1081.600, 1000.000],
  ["TopMetal1", 1081.600, 1100.000],
  ["TopMetal1", 1081.600, 1200.000],
  ["TopMetal1", 1081.600, 1300.000],
  ["TopMetal1", 1081.600, 1400.000],
  ["TopMetal1", 1157.200, 100.000],
  ["TopMetal1", 1157.200, 200.000],
  ["TopMetal1", 1157.200, 300.000],
  ["TopMetal1", 1157.200, 400.000],
  ["TopMetal1", 1157.200, 500.000],
  ["TopMetal1", 1157.200, 600.000],
  ["TopMetal1", 1157.200, 700.000],
  ["TopMetal1", 1157.200, 800.000],
  ["TopMetal1", 1157.200, 900.000],
  ["TopMetal1", 1157.200, 1000.000],
  ["TopMetal1", 1157.200, 1100.000],
  ["TopMetal1", 1157.200, 1200.000],
  ["TopMetal1", 1157.200, 1300.000],
  ["TopMetal1", 1157.200, 1400.000],
  ["TopMetal1", 1232.800, 100.000],
  ["TopMetal1", 1232.800, 200.000],
  ["TopMetal1", 1232.800, 300.000],
  ["TopMetal1", 1232.800, 400.000],
  ["TopMetal1", 1232.800, 500.000],
  ["TopMetal1", 1232.800, 600.000],
  ["TopMetal1", 1232.800, 700.000],
  ["TopMetal1", 1232.800, 800.000],
  ["TopMetal1", 1232.800, 900.000],
  ["TopMetal1", 1232.800, 1000.000],
  ["TopMetal1", 1232.800, 1100.000],
  ["TopMetal1", 1232.800, 1200.000],
  ["TopMetal1", 1232.800, 1300.000],
  ["TopMetal1", 1232.800, 1400.000],
  ["TopMetal1", 1308.400, 100.000],
  ["TopMetal1", 1308.400, 200.000],
  ["TopMetal1", 1308.400, 300.000],
  ["TopMetal1", 1308.400, 400.000],
  ["TopMetal1", 1308.400, 500.000],
  ["TopMetal1", 1308.400, 600.000],
  ["TopMetal1", 1308.400, 700.000],
  ["TopMetal1", 1308.400, 800.000],
  ["TopMetal1", 1308.400, 900.000],
  ["TopMetal1", 1308.400, 1000.000],
  ["TopMetal1", 1308.400, 1100.000],
  ["TopMetal1", 1308.400, 1200.000],
  ["TopMetal1", 1308.400, 1300.000],
  ["TopMetal1", 1308.400, 1400.000],
  ["TopMetal1", 1384.000, 100.000],
  ["TopMetal1", 1384.000, 200.000],
  ["TopMetal1", 1384.000, 300.000],
  ["TopMetal1", 1384.000, 400.000],
  ["TopMetal1", 1384.000, 500.000],
  ["TopMetal1", 1384.000, 600.000],
  ["TopMetal1", 1384.000, 700.000],
  ["TopMetal1", 1384.000, 800.000],
  ["TopMetal1", 1384.000, 900.000],
  ["TopMetal1", 1384.000, 1000.000],
  ["TopMetal1", 1384.000, 1100.000],
  ["TopMetal1", 1384.000, 1200.000],
  ["TopMetal1", 1384.000, 1300.000],
  ["TopMetal1", 1384.000, 1400.000],
  ["TopMetal1", 1459.600, 100.000],
  ["TopMetal1", 1459.600, 200.000],
  ["TopMetal1", 1459.600, 300.000],
  ["TopMetal1", 1459.600, 400.000],
  ["TopMetal1", 1459.600, 500.000],
  ["TopMetal1", 1459.600, 600.000],
  ["TopMetal1", 1459.600, 700.000],
  ["TopMetal1", 1459.600, 800.000],
  ["TopMetal1", 1459.600, 900.000],
  ["TopMetal1", 1459.600, 1000.000],
  ["TopMetal1", 1459.600, 1100.000],
  ["TopMetal1", 1459.600, 1200.000],
  ["TopMetal1", 1459.600, 1300.000],
  ["TopMetal1", 1459.600, 1400.000],
  ["TopMetal1", 1535.200, 100.000],
  ["TopMetal1", 1535.200, 200.000],
  ["TopMetal1", 1535.200, 300.000],
  ["TopMetal1", 1535.200, 400.000],
  ["TopMetal1", 1535.200, 500.000],
  ["TopMetal1", 1535.200, 600.000],
  ["TopMetal1", 1535.200, 700.000],
  ["TopMetal1", 1535.200, 800.000],
  ["TopMetal1", 1535.200, 900.000],
  ["TopMetal1", 1535.200, 1000.000],
  ["TopMetal1", 1535.200, 1100.000],
  ["TopMetal1", 1535.200, 1200.000],
  ["TopMetal1", 1535.200, 1300.000],
  ["TopMetal1", 1535.200, 1400.000],
  ["TopMetal1", 1610.800, 100.000],
  ["TopMetal1", 1610.800, 200.000],
  ["TopMetal1", 1610.800, 300.000],
  ["TopMetal1", 1610.800, 400.000],
  ["TopMetal1", 1610.800, 500.000],
  ["TopMetal1", 1610.800, 600.000],
  ["TopMetal1", 1610.800, 700.000],
  ["TopMetal1", 1610.800, 800.000],
  ["TopMetal1", 1610.800, 900.000],
  ["TopMetal1", 1610.800, 1000.000],
  ["TopMetal1", 1610.800, 1100.000],
  ["TopMetal1", 1610.800, 1200.000],
  ["TopMetal1", 1610.800, 1300.000],
  ["TopMetal1", 1610.800, 1400.000],
  ["TopMetal1", 1686.400, 100.000],
  ["TopMetal1", 1686.400, 200.000],
  ["TopMetal1", 1686.400, 300.000],
  ["TopMetal1", 1686.400, 400.000],
  ["TopMetal1", 1686.400, 500.000],
  ["TopMetal1", 1686.400, 600.000],
  ["TopMetal1", 1686.400, 700.000],
  ["TopMetal1", 1686.400, 800.000],
  ["TopMetal1", 1686.400, 900.000],
  ["TopMetal1", 1686.400, 1000.000],
  ["TopMetal1", 1686.400, 1100.000],
  ["TopMetal1", 1686.400, 1200.000],
  ["TopMetal1", 1686.400, 1300.000],
  ["TopMetal1", 1686.400, 1400.000],
  ["TopMetal1", 1762.000, 100.000],
  ["TopMetal1", 1762.000, 200.000],
  ["TopMetal1", 1762.000, 300.000],
  ["TopMetal1", 1762.000, 400.000],
  ["TopMetal1", 1762.000, 500.000],
  ["TopMetal1", 1762.000, 600.000],
  ["TopMetal1", 1762.000, 700.000],
  ["TopMetal1", 1762.000, 800.000],
  ["TopMetal1", 1762.000, 900.000],
  ["TopMetal1", 1762.000, 1000.000],
  ["TopMetal1", 1762.000, 1100.000],
  ["TopMetal1", 1762.000, 1200.000],
  ["TopMetal1", 1762.000, 1300.000],
  ["TopMetal1", 1762.000, 1400.000],
  ["TopMetal1", 1837.600, 100.000],
  ["TopMetal1", 1837.600, 200.000],
  ["TopMetal1", 1837.600, 300.000],
  ["TopMetal1", 1837.600, 400.000],
  ["TopMetal1", 1837.600, 500.000],
  ["TopMetal1", 1837.600, 600.000],
  ["TopMetal1", 1837.600, 700.000],
  ["TopMetal1", 1837.600, 800.000],
  ["TopMetal1", 1837.600, 900.000],
  ["TopMetal1", 1837.600, 1000.000],
  ["TopMetal1", 1837.600, 1100.000],
  ["TopMetal1", 1837.600, 1200.000],
  ["TopMetal1", 1837.600, 1300.000],
  ["TopMetal1", 1837.600, 1400.000],
  ["TopMetal1", 1913.200, 100.000],
  ["TopMetal1", 1913.200, 200.000],
  ["TopMetal1", 1913.200, 300.000],
  ["TopMetal1", 1913.200, 400.000],
  ["TopMetal1", 1913.200, 500.000],
  ["TopMetal1", 1913.200, 600.000],
  ["TopMetal1", 1913.200, 700.000],
  ["TopMetal1", 1913.200, 800.000],
  ["TopMetal1", 1913.200, 900.000],
  ["TopMetal1", 1913.200, 1000.000],
  ["TopMetal1", 1913.200, 1100.000],
  ["TopMetal1", 1913.200, 1200.000],
  ["TopMetal1", 1913.200, 1300.000],
  ["TopMetal1", 1913.200, 1400.000],
  ["TopMetal1", 1988.800, 100.000],
  ["TopMetal1", 1988.800, 200.000],
  ["TopMetal1", 1988.800, 300.000],
  ["TopMetal1", 1988.800, 400.000],
  ["TopMetal1", 1988.800, 500.000],
  ["TopMetal1", 1988.800, 600.000],
  ["TopMetal1", 1988.800, 700.000],
  ["TopMetal1", 1988.800, 800.000],
  ["TopMetal1", 1988.800, 900.000],
  ["TopMetal1", 1988.800, 1000.000],
  ["TopMetal1", 1988.800, 1100.000],
  ["TopMetal1", 1988.800, 1200.000],
  ["TopMetal1", 1988.800, 1300.000],
  ["TopMetal1", 1988.800, 1400.000],
  ["TopMetal1", 2064.400, 100.000],
  ["TopMetal1", 2064.400, 200.000],
  ["TopMetal1", 2064.400, 300.000],
  ["TopMetal1", 2064.400, 400.000],
  ["TopMetal1", 2064.400, 500.000],
  ["TopMetal1", 2064.400, 600.000],
  ["TopMetal1", 2064.400, 700.000],
  ["TopMetal1", 2064.400, 800.000],
  ["TopMetal1", 2064.400, 900.000],
  ["TopMetal1", 2064.400, 1000.000],
  ["TopMetal1", 2064.400, 1100.000],
  ["TopMetal1", 2064.400, 1200.000],
  ["TopMetal1", 2064.400, 1300.000],
  ["TopMetal1", 2064.400, 1400.000]
]
