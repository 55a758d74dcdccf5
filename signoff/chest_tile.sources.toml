# written by flow/top/tile_sources.tcl with the top's 3_pdn.odb
# landings of the top's M7 straps on u_tile0's M6 supply pins, in the tile's coordinates
[power.sources]
VDD = [
  ["M6", 1.350, 88.377],
  ["M6", 6.750, 88.377],
  ["M6", 12.150, 88.377],
  ["M6", 17.550, 88.377],
  ["M6", 22.950, 88.377],
  ["M6", 28.350, 88.377],
  ["M6", 33.750, 88.377],
  ["M6", 39.150, 88.377],
  ["M6", 44.550, 88.377],
  ["M6", 49.950, 88.377],
  ["M6", 55.350, 88.377],
  ["M6", 60.750, 88.377],
  ["M6", 66.150, 88.377],
  ["M6", 71.550, 88.377],
  ["M6", 76.950, 88.377],
  ["M6", 82.350, 88.377],
  ["M6", 87.750, 88.377],
  ["M6", 93.150, 88.377],
  ["M6", 98.550, 88.377],
  ["M6", 103.950, 88.377],
  ["M6", 109.350, 88.377],
  ["M6", 1.350, 82.977],
  ["M6", 6.750, 82.977],
  ["M6", 12.150, 82.977],
  ["M6", 17.550, 82.977],
  ["M6", 22.950, 82.977],
  ["M6", 28.350, 82.977],
  ["M6", 33.750, 82.977],
  ["M6", 39.150, 82.977],
  ["M6", 44.550, 82.977],
  ["M6", 49.950, 82.977],
  ["M6", 55.350, 82.977],
  ["M6", 60.750, 82.977],
  ["M6", 66.150, 82.977],
  ["M6", 71.550, 82.977],
  ["M6", 76.950, 82.977],
  ["M6", 82.350, 82.977],
  ["M6", 87.750, 82.977],
  ["M6", 93.150, 82.977],
  ["M6", 98.550, 82.977],
  ["M6", 103.950, 82.977],
  ["M6", 109.350, 82.977],
  ["M6", 1.350, 77.577],
  ["M6", 6.750, 77.577],
  ["M6", 12.150, 77.577],
  ["M6", 17.550, 77.577],
  ["M6", 22.950, 77.577],
  ["M6", 28.350, 77.577],
  ["M6", 33.750, 77.577],
  ["M6", 39.150, 77.577],
  ["M6", 44.550, 77.577],
  ["M6", 49.950, 77.577],
  ["M6", 55.350, 77.577],
  ["M6", 60.750, 77.577],
  ["M6", 66.150, 77.577],
  ["M6", 71.550, 77.577],
  ["M6", 76.950, 77.577],
  ["M6", 82.350, 77.577],
  ["M6", 87.750, 77.577],
  ["M6", 93.150, 77.577],
  ["M6", 98.550, 77.577],
  ["M6", 103.950, 77.577],
  ["M6", 109.350, 77.577],
  ["M6", 1.350, 72.177],
  ["M6", 6.750, 72.177],
  ["M6", 12.150, 72.177],
  ["M6", 17.550, 72.177],
  ["M6", 22.950, 72.177],
  ["M6", 28.350, 72.177],
  ["M6", 33.750, 72.177],
  ["M6", 39.150, 72.177],
  ["M6", 44.550, 72.177],
  ["M6", 49.950, 72.177],
  ["M6", 55.350, 72.177],
  ["M6", 60.750, 72.177],
  ["M6", 66.150, 72.177],
  ["M6", 71.550, 72.177],
  ["M6", 76.950, 72.177],
  ["M6", 82.350, 72.177],
  ["M6", 87.750, 72.177],
  ["M6", 93.150, 72.177],
  ["M6", 98.550, 72.177],
  ["M6", 103.950, 72.177],
  ["M6", 109.350, 72.177],
  ["M6", 1.350, 66.777],
  ["M6", 6.750, 66.777],
  ["M6", 12.150, 66.777],
  ["M6", 17.550, 66.777],
  ["M6", 22.950, 66.777],
  ["M6", 28.350, 66.777],
  ["M6", 33.750, 66.777],
  ["M6", 39.150, 66.777],
  ["M6", 44.550, 66.777],
  ["M6", 49.950, 66.777],
  ["M6", 55.350, 66.777],
  ["M6", 60.750, 66.777],
  ["M6", 66.150, 66.777],
  ["M6", 71.550, 66.777],
  ["M6", 76.950, 66.777],
  ["M6", 82.350, 66.777],
  ["M6", 87.750, 66.777],
  ["M6", 93.150, 66.777],
  ["M6", 98.550, 66.777],
  ["M6", 103.950, 66.777],
  ["M6", 109.350, 66.777],
  ["M6", 1.350, 61.377],
  ["M6", 6.750, 61.377],
  ["M6", 12.150, 61.377],
  ["M6", 17.550, 61.377],
  ["M6", 22.950, 61.377],
  ["M6", 28.350, 61.377],
  ["M6", 33.750, 61.377],
  ["M6", 39.150, 61.377],
  ["M6", 44.550, 61.377],
  ["M6", 49.950, 61.377],
  ["M6", 55.350, 61.377],
  ["M6", 60.750, 61.377],
  ["M6", 66.150, 61.377],
  ["M6", 71.550, 61.377],
  ["M6", 76.950, 61.377],
  ["M6", 82.350, 61.377],
  ["M6", 87.750, 61.377],
  ["M6", 93.150, 61.377],
  ["M6", 98.550, 61.377],
  ["M6", 103.950, 61.377],
  ["M6", 109.350, 61.377],
  ["M6", 1.350, 55.977],
  ["M6", 6.750, 55.977],
  ["M6", 12.150, 55.977],
  ["M6", 17.550, 55.977],
  ["M6", 22.950, 55.977],
  ["M6", 28.350, 55.977],
  ["M6", 33.750, 55.977],
  ["M6", 39.150, 55.977],
  ["M6", 44.550, 55.977],
  ["M6", 49.950, 55.977],
  ["M6", 55.350, 55.977],
  ["M6", 60.750, 55.977],
  ["M6", 66.150, 55.977],
  ["M6", 71.550, 55.977],
  ["M6", 76.950, 55.977],
  ["M6", 82.350, 55.977],
  ["M6", 87.750, 55.977],
  ["M6", 93.150, 55.977],
  ["M6", 98.550, 55.977],
  ["M6", 103.950, 55.977],
  ["M6", 109.350, 55.977],
  ["M6", 1.350, 50.577],
  ["M6", 6.750, 50.577],
  ["M6", 12.150, 50.577],
  ["M6", 17.550, 50.577],
  ["M6", 22.950, 50.577],
  ["M6", 28.350, 50.577],
  ["M6", 33.750, 50.577],
  ["M6", 39.150, 50.577],
  ["M6", 44.550, 50.577],
  ["M6", 49.950, 50.577],
  ["M6", 55.350, 50.577],
  ["M6", 60.750, 50.577],
  ["M6", 66.150, 50.577],
  ["M6", 71.550, 50.577],
  ["M6", 76.950, 50.577],
  ["M6", 82.350, 50.577],
  ["M6", 87.750, 50.577],
  ["M6", 93.150, 50.577],
  ["M6", 98.550, 50.577],
  ["M6", 103.950, 50.577],
  ["M6", 109.350, 50.577],
  ["M6", 1.350, 45.177],
  ["M6", 6.750, 45.177],
  ["M6", 12.150, 45.177],
  ["M6", 17.550, 45.177],
  ["M6", 22.950, 45.177],
  ["M6", 28.350, 45.177],
  ["M6", 33.750, 45.177],
  ["M6", 39.150, 45.177],
  ["M6", 44.550, 45.177],
  ["M6", 49.950, 45.177],
  ["M6", 55.350, 45.177],
  ["M6", 60.750, 45.177],
  ["M6", 66.150, 45.177],
  ["M6", 71.550, 45.177],
  ["M6", 76.950, 45.177],
  ["M6", 82.350, 45.177],
  ["M6", 87.750, 45.177],
  ["M6", 93.150, 45.177],
  ["M6", 98.550, 45.177],
  ["M6", 103.950, 45.177],
  ["M6", 109.350, 45.177],
  ["M6", 1.350, 39.777],
  ["M6", 6.750, 39.777],
  ["M6", 12.150, 39.777],
  ["M6", 17.550, 39.777],
  ["M6", 22.950, 39.777],
  ["M6", 28.350, 39.777],
  ["M6", 33.750, 39.777],
  ["M6", 39.150, 39.777],
  ["M6", 44.550, 39.777],
  ["M6", 49.950, 39.777],
  ["M6", 55.350, 39.777],
  ["M6", 60.750, 39.777],
  ["M6", 66.150, 39.777],
  ["M6", 71.550, 39.777],
  ["M6", 76.950, 39.777],
  ["M6", 82.350, 39.777],
  ["M6", 87.750, 39.777],
  ["M6", 93.150, 39.777],
  ["M6", 98.550, 39.777],
  ["M6", 103.950, 39.777],
  ["M6", 109.350, 39.777],
  ["M6", 1.350, 34.377],
  ["M6", 6.750, 34.377],
  ["M6", 12.150, 34.377],
  ["M6", 17.550, 34.377],
  ["M6", 22.950, 34.377],
  ["M6", 28.350, 34.377],
  ["M6", 33.750, 34.377],
  ["M6", 39.150, 34.377],
  ["M6", 44.550, 34.377],
  ["M6", 49.950, 34.377],
  ["M6", 55.350, 34.377],
  ["M6", 60.750, 34.377],
  ["M6", 66.150, 34.377],
  ["M6", 71.550, 34.377],
  ["M6", 76.950, 34.377],
  ["M6", 82.350, 34.377],
  ["M6", 87.750, 34.377],
  ["M6", 93.150, 34.377],
  ["M6", 98.550, 34.377],
  ["M6", 103.950, 34.377],
  ["M6", 109.350, 34.377],
  ["M6", 1.350, 28.977],
  ["M6", 6.750, 28.977],
  ["M6", 12.150, 28.977],
  ["M6", 17.550, 28.977],
  ["M6", 22.950, 28.977],
  ["M6", 28.350, 28.977],
  ["M6", 33.750, 28.977],
  ["M6", 39.150, 28.977],
  ["M6", 44.550, 28.977],
  ["M6", 49.950, 28.977],
  ["M6", 55.350, 28.977],
  ["M6", 60.750, 28.977],
  ["M6", 66.150, 28.977],
  ["M6", 71.550, 28.977],
  ["M6", 76.950, 28.977],
  ["M6", 82.350, 28.977],
  ["M6", 87.750, 28.977],
  ["M6", 93.150, 28.977],
  ["M6", 98.550, 28.977],
  ["M6", 103.950, 28.977],
  ["M6", 109.350, 28.977],
  ["M6", 1.350, 23.577],
  ["M6", 6.750, 23.577],
  ["M6", 12.150, 23.577],
  ["M6", 17.550, 23.577],
  ["M6", 22.950, 23.577],
  ["M6", 28.350, 23.577],
  ["M6", 33.750, 23.577],
  ["M6", 39.150, 23.577],
  ["M6", 44.550, 23.577],
  ["M6", 49.950, 23.577],
  ["M6", 55.350, 23.577],
  ["M6", 60.750, 23.577],
  ["M6", 66.150, 23.577],
  ["M6", 71.550, 23.577],
  ["M6", 76.950, 23.577],
  ["M6", 82.350, 23.577],
  ["M6", 87.750, 23.577],
  ["M6", 93.150, 23.577],
  ["M6", 98.550, 23.577],
  ["M6", 103.950, 23.577],
  ["M6", 109.350, 23.577],
  ["M6", 1.350, 18.177],
  ["M6", 6.750, 18.177],
  ["M6", 12.150, 18.177],
  ["M6", 17.550, 18.177],
  ["M6", 22.950, 18.177],
  ["M6", 28.350, 18.177],
  ["M6", 33.750, 18.177],
  ["M6", 39.150, 18.177],
  ["M6", 44.550, 18.177],
  ["M6", 49.950, 18.177],
  ["M6", 55.350, 18.177],
  ["M6", 60.750, 18.177],
  ["M6", 66.150, 18.177],
  ["M6", 71.550, 18.177],
  ["M6", 76.950, 18.177],
  ["M6", 82.350, 18.177],
  ["M6", 87.750, 18.177],
  ["M6", 93.150, 18.177],
  ["M6", 98.550, 18.177],
  ["M6", 103.950, 18.177],
  ["M6", 109.350, 18.177],
  ["M6", 1.350, 12.777],
  ["M6", 6.750, 12.777],
  ["M6", 12.150, 12.777],
  ["M6", 17.550, 12.777],
  ["M6", 22.950, 12.777],
  ["M6", 28.350, 12.777],
  ["M6", 33.750, 12.777],
  ["M6", 39.150, 12.777],
  ["M6", 44.550, 12.777],
  ["M6", 49.950, 12.777],
  ["M6", 55.350, 12.777],
  ["M6", 60.750, 12.777],
  ["M6", 66.150, 12.777],
  ["M6", 71.550, 12.777],
  ["M6", 76.950, 12.777],
  ["M6", 82.350, 12.777],
  ["M6", 87.750, 12.777],
  ["M6", 93.150, 12.777],
  ["M6", 98.550, 12.777],
  ["M6", 103.950, 12.777],
  ["M6", 109.350, 12.777],
  ["M6", 1.350, 7.377],
  ["M6", 6.750, 7.377],
  ["M6", 12.150, 7.377],
  ["M6", 17.550, 7.377],
  ["M6", 22.950, 7.377],
  ["M6", 28.350, 7.377],
  ["M6", 33.750, 7.377],
  ["M6", 39.150, 7.377],
  ["M6", 44.550, 7.377],
  ["M6", 49.950, 7.377],
  ["M6", 55.350, 7.377],
  ["M6", 60.750, 7.377],
  ["M6", 66.150, 7.377],
  ["M6", 71.550, 7.377],
  ["M6", 76.950, 7.377],
  ["M6", 82.350, 7.377],
  ["M6", 87.750, 7.377],
  ["M6", 93.150, 7.377],
  ["M6", 98.550, 7.377],
  ["M6", 103.950, 7.377],
  ["M6", 109.350, 7.377],
  ["M6", 1.350, 1.977],
  ["M6", 6.750, 1.977],
  ["M6", 12.150, 1.977],
  ["M6", 17.550, 1.977],
  ["M6", 22.950, 1.977],
  ["M6", 28.350, 1.977],
  ["M6", 33.750, 1.977],
  ["M6", 39.150, 1.977],
  ["M6", 44.550, 1.977],
  ["M6", 49.950, 1.977],
  ["M6", 55.350, 1.977],
  ["M6", 60.750, 1.977],
  ["M6", 66.150, 1.977],
  ["M6", 71.550, 1.977],
  ["M6", 76.950, 1.977],
  ["M6", 82.350, 1.977],
  ["M6", 87.750, 1.977],
  ["M6", 93.150, 1.977],
  ["M6", 98.550, 1.977],
  ["M6", 103.950, 1.977],
  ["M6", 109.350, 1.977],
]
VSS = [
  ["M6", 4.050, 87.993],
  ["M6", 9.450, 87.993],
  ["M6", 14.850, 87.993],
  ["M6", 20.250, 87.993],
  ["M6", 25.650, 87.993],
  ["M6", 31.050, 87.993],
  ["M6", 36.450, 87.993],
  ["M6", 41.850, 87.993],
  ["M6", 47.250, 87.993],
  ["M6", 52.650, 87.993],
  ["M6", 58.050, 87.993],
  ["M6", 63.450, 87.993],
  ["M6", 68.850, 87.993],
  ["M6", 74.250, 87.993],
  ["M6", 79.650, 87.993],
  ["M6", 85.050, 87.993],
  ["M6", 90.450, 87.993],
  ["M6", 95.850, 87.993],
  ["M6", 101.250, 87.993],
  ["M6", 106.650, 87.993],
  ["M6", 112.050, 87.993],
  ["M6", 4.050, 82.593],
  ["M6", 9.450, 82.593],
  ["M6", 14.850, 82.593],
  ["M6", 20.250, 82.593],
  ["M6", 25.650, 82.593],
  ["M6", 31.050, 82.593],
  ["M6", 36.450, 82.593],
  ["M6", 41.850, 82.593],
  ["M6", 47.250, 82.593],
  ["M6", 52.650, 82.593],
  ["M6", 58.050, 82.593],
  ["M6", 63.450, 82.593],
  ["M6", 68.850, 82.593],
  ["M6", 74.250, 82.593],
  ["M6", 79.650, 82.593],
  ["M6", 85.050, 82.593],
  ["M6", 90.450, 82.593],
  ["M6", 95.850, 82.593],
  ["M6", 101.250, 82.593],
  ["M6", 106.650, 82.593],
  ["M6", 112.050, 82.593],
  ["M6", 4.050, 77.193],
  ["M6", 9.450, 77.193],
  ["M6", 14.850, 77.193],
  ["M6", 20.250, 77.193],
  ["M6", 25.650, 77.193],
  ["M6", 31.050, 77.193],
  ["M6", 36.450, 77.193],
  ["M6", 41.850, 77.193],
  ["M6", 47.250, 77.193],
  ["M6", 52.650, 77.193],
  ["M6", 58.050, 77.193],
  ["M6", 63.450, 77.193],
  ["M6", 68.850, 77.193],
  ["M6", 74.250, 77.193],
  ["M6", 79.650, 77.193],
  ["M6", 85.050, 77.193],
  ["M6", 90.450, 77.193],
  ["M6", 95.850, 77.193],
  ["M6", 101.250, 77.193],
  ["M6", 106.650, 77.193],
  ["M6", 112.050, 77.193],
  ["M6", 4.050, 71.793],
  ["M6", 9.450, 71.793],
  ["M6", 14.850, 71.793],
  ["M6", 20.250, 71.793],
  ["M6", 25.650, 71.793],
  ["M6", 31.050, 71.793],
  ["M6", 36.450, 71.793],
  ["M6", 41.850, 71.793],
  ["M6", 47.250, 71.793],
  ["M6", 52.650, 71.793],
  ["M6", 58.050, 71.793],
  ["M6", 63.450, 71.793],
  ["M6", 68.850, 71.793],
  ["M6", 74.250, 71.793],
  ["M6", 79.650, 71.793],
  ["M6", 85.050, 71.793],
  ["M6", 90.450, 71.793],
  ["M6", 95.850, 71.793],
  ["M6", 101.250, 71.793],
  ["M6", 106.650, 71.793],
  ["M6", 112.050, 71.793],
  ["M6", 4.050, 66.393],
  ["M6", 9.450, 66.393],
  ["M6", 14.850, 66.393],
  ["M6", 20.250, 66.393],
  ["M6", 25.650, 66.393],
  ["M6", 31.050, 66.393],
  ["M6", 36.450, 66.393],
  ["M6", 41.850, 66.393],
  ["M6", 47.250, 66.393],
  ["M6", 52.650, 66.393],
  ["M6", 58.050, 66.393],
  ["M6", 63.450, 66.393],
  ["M6", 68.850, 66.393],
  ["M6", 74.250, 66.393],
  ["M6", 79.650, 66.393],
  ["M6", 85.050, 66.393],
  ["M6", 90.450, 66.393],
  ["M6", 95.850, 66.393],
  ["M6", 101.250, 66.393],
  ["M6", 106.650, 66.393],
  ["M6", 112.050, 66.393],
  ["M6", 4.050, 60.993],
  ["M6", 9.450, 60.993],
  ["M6", 14.850, 60.993],
  ["M6", 20.250, 60.993],
  ["M6", 25.650, 60.993],
  ["M6", 31.050, 60.993],
  ["M6", 36.450, 60.993],
  ["M6", 41.850, 60.993],
  ["M6", 47.250, 60.993],
  ["M6", 52.650, 60.993],
  ["M6", 58.050, 60.993],
  ["M6", 63.450, 60.993],
  ["M6", 68.850, 60.993],
  ["M6", 74.250, 60.993],
  ["M6", 79.650, 60.993],
  ["M6", 85.050, 60.993],
  ["M6", 90.450, 60.993],
  ["M6", 95.850, 60.993],
  ["M6", 101.250, 60.993],
  ["M6", 106.650, 60.993],
  ["M6", 112.050, 60.993],
  ["M6", 4.050, 55.593],
  ["M6", 9.450, 55.593],
  ["M6", 14.850, 55.593],
  ["M6", 20.250, 55.593],
  ["M6", 25.650, 55.593],
  ["M6", 31.050, 55.593],
  ["M6", 36.450, 55.593],
  ["M6", 41.850, 55.593],
  ["M6", 47.250, 55.593],
  ["M6", 52.650, 55.593],
  ["M6", 58.050, 55.593],
  ["M6", 63.450, 55.593],
  ["M6", 68.850, 55.593],
  ["M6", 74.250, 55.593],
  ["M6", 79.650, 55.593],
  ["M6", 85.050, 55.593],
  ["M6", 90.450, 55.593],
  ["M6", 95.850, 55.593],
  ["M6", 101.250, 55.593],
  ["M6", 106.650, 55.593],
  ["M6", 112.050, 55.593],
  ["M6", 4.050, 50.193],
  ["M6", 9.450, 50.193],
  ["M6", 14.850, 50.193],
  ["M6", 20.250, 50.193],
  ["M6", 25.650, 50.193],
  ["M6", 31.050, 50.193],
  ["M6", 36.450, 50.193],
  ["M6", 41.850, 50.193],
  ["M6", 47.250, 50.193],
  ["M6", 52.650, 50.193],
  ["M6", 58.050, 50.193],
  ["M6", 63.450, 50.193],
  ["M6", 68.850, 50.193],
  ["M6", 74.250, 50.193],
  ["M6", 79.650, 50.193],
  ["M6", 85.050, 50.193],
  ["M6", 90.450, 50.193],
  ["M6", 95.850, 50.193],
  ["M6", 101.250, 50.193],
  ["M6", 106.650, 50.193],
  ["M6", 112.050, 50.193],
  ["M6", 4.050, 44.793],
  ["M6", 9.450, 44.793],
  ["M6", 14.850, 44.793],
  ["M6", 20.250, 44.793],
  ["M6", 25.650, 44.793],
  ["M6", 31.050, 44.793],
  ["M6", 36.450, 44.793],
  ["M6", 41.850, 44.793],
  ["M6", 47.250, 44.793],
  ["M6", 52.650, 44.793],
  ["M6", 58.050, 44.793],
  ["M6", 63.450, 44.793],
  ["M6", 68.850, 44.793],
  ["M6", 74.250, 44.793],
  ["M6", 79.650, 44.793],
  ["M6", 85.050, 44.793],
  ["M6", 90.450, 44.793],
  ["M6", 95.850, 44.793],
  ["M6", 101.250, 44.793],
  ["M6", 106.650, 44.793],
  ["M6", 112.050, 44.793],
  ["M6", 4.050, 39.393],
  ["M6", 9.450, 39.393],
  ["M6", 14.850, 39.393],
  ["M6", 20.250, 39.393],
  ["M6", 25.650, 39.393],
  ["M6", 31.050, 39.393],
  ["M6", 36.450, 39.393],
  ["M6", 41.850, 39.393],
  ["M6", 47.250, 39.393],
  ["M6", 52.650, 39.393],
  ["M6", 58.050, 39.393],
  ["M6", 63.450, 39.393],
  ["M6", 68.850, 39.393],
  ["M6", 74.250, 39.393],
  ["M6", 79.650, 39.393],
  ["M6", 85.050, 39.393],
  ["M6", 90.450, 39.393],
  ["M6", 95.850, 39.393],
  ["M6", 101.250, 39.393],
  ["M6", 106.650, 39.393],
  ["M6", 112.050, 39.393],
  ["M6", 4.050, 33.993],
  ["M6", 9.450, 33.993],
  ["M6", 14.850, 33.993],
  ["M6", 20.250, 33.993],
  ["M6", 25.650, 33.993],
  ["M6", 31.050, 33.993],
  ["M6", 36.450, 33.993],
  ["M6", 41.850, 33.993],
  ["M6", 47.250, 33.993],
  ["M6", 52.650, 33.993],
  ["M6", 58.050, 33.993],
  ["M6", 63.450, 33.993],
  ["M6", 68.850, 33.993],
  ["M6", 74.250, 33.993],
  ["M6", 79.650, 33.993],
  ["M6", 85.050, 33.993],
  ["M6", 90.450, 33.993],
  ["M6", 95.850, 33.993],
  ["M6", 101.250, 33.993],
  ["M6", 106.650, 33.993],
  ["M6", 112.050, 33.993],
  ["M6", 4.050, 28.593],
  ["M6", 9.450, 28.593],
  ["M6", 14.850, 28.593],
  ["M6", 20.250, 28.593],
  ["M6", 25.650, 28.593],
  ["M6", 31.050, 28.593],
  ["M6", 36.450, 28.593],
  ["M6", 41.850, 28.593],
  ["M6", 47.250, 28.593],
  ["M6", 52.650, 28.593],
  ["M6", 58.050, 28.593],
  ["M6", 63.450, 28.593],
  ["M6", 68.850, 28.593],
  ["M6", 74.250, 28.593],
  ["M6", 79.650, 28.593],
  ["M6", 85.050, 28.593],
  ["M6", 90.450, 28.593],
  ["M6", 95.850, 28.593],
  ["M6", 101.250, 28.593],
  ["M6", 106.650, 28.593],
  ["M6", 112.050, 28.593],
  ["M6", 4.050, 23.193],
  ["M6", 9.450, 23.193],
  ["M6", 14.850, 23.193],
  ["M6", 20.250, 23.193],
  ["M6", 25.650, 23.193],
  ["M6", 31.050, 23.193],
  ["M6", 36.450, 23.193],
  ["M6", 41.850, 23.193],
  ["M6", 47.250, 23.193],
  ["M6", 52.650, 23.193],
  ["M6", 58.050, 23.193],
  ["M6", 63.450, 23.193],
  ["M6", 68.850, 23.193],
  ["M6", 74.250, 23.193],
  ["M6", 79.650, 23.193],
  ["M6", 85.050, 23.193],
  ["M6", 90.450, 23.193],
  ["M6", 95.850, 23.193],
  ["M6", 101.250, 23.193],
  ["M6", 106.650, 23.193],
  ["M6", 112.050, 23.193],
  ["M6", 4.050, 17.793],
  ["M6", 9.450, 17.793],
  ["M6", 14.850, 17.793],
  ["M6", 20.250, 17.793],
  ["M6", 25.650, 17.793],
  ["M6", 31.050, 17.793],
  ["M6", 36.450, 17.793],
  ["M6", 41.850, 17.793],
  ["M6", 47.250, 17.793],
  ["M6", 52.650, 17.793],
  ["M6", 58.050, 17.793],
  ["M6", 63.450, 17.793],
  ["M6", 68.850, 17.793],
  ["M6", 74.250, 17.793],
  ["M6", 79.650, 17.793],
  ["M6", 85.050, 17.793],
  ["M6", 90.450, 17.793],
  ["M6", 95.850, 17.793],
  ["M6", 101.250, 17.793],
  ["M6", 106.650, 17.793],
  ["M6", 112.050, 17.793],
  ["M6", 4.050, 12.393],
  ["M6", 9.450, 12.393],
  ["M6", 14.850, 12.393],
  ["M6", 20.250, 12.393],
  ["M6", 25.650, 12.393],
  ["M6", 31.050, 12.393],
  ["M6", 36.450, 12.393],
  ["M6", 41.850, 12.393],
  ["M6", 47.250, 12.393],
  ["M6", 52.650, 12.393],
  ["M6", 58.050, 12.393],
  ["M6", 63.450, 12.393],
  ["M6", 68.850, 12.393],
  ["M6", 74.250, 12.393],
  ["M6", 79.650, 12.393],
  ["M6", 85.050, 12.393],
  ["M6", 90.450, 12.393],
  ["M6", 95.850, 12.393],
  ["M6", 101.250, 12.393],
  ["M6", 106.650, 12.393],
  ["M6", 112.050, 12.393],
  ["M6", 4.050, 6.993],
  ["M6", 9.450, 6.993],
  ["M6", 14.850, 6.993],
  ["M6", 20.250, 6.993],
  ["M6", 25.650, 6.993],
  ["M6", 31.050, 6.993],
  ["M6", 36.450, 6.993],
  ["M6", 41.850, 6.993],
  ["M6", 47.250, 6.993],
  ["M6", 52.650, 6.993],
  ["M6", 58.050, 6.993],
  ["M6", 63.450, 6.993],
  ["M6", 68.850, 6.993],
  ["M6", 74.250, 6.993],
  ["M6", 79.650, 6.993],
  ["M6", 85.050, 6.993],
  ["M6", 90.450, 6.993],
  ["M6", 95.850, 6.993],
  ["M6", 101.250, 6.993],
  ["M6", 106.650, 6.993],
  ["M6", 112.050, 6.993],
  ["M6", 4.050, 1.593],
  ["M6", 9.450, 1.593],
  ["M6", 14.850, 1.593],
  ["M6", 20.250, 1.593],
  ["M6", 25.650, 1.593],
  ["M6", 31.050, 1.593],
  ["M6", 36.450, 1.593],
  ["M6", 41.850, 1.593],
  ["M6", 47.250, 1.593],
  ["M6", 52.650, 1.593],
  ["M6", 58.050, 1.593],
  ["M6", 63.450, 1.593],
  ["M6", 68.850, 1.593],
  ["M6", 74.250, 1.593],
  ["M6", 79.650, 1.593],
  ["M6", 85.050, 1.593],
  ["M6", 90.450, 1.593],
  ["M6", 95.850, 1.593],
  ["M6", 101.250, 1.593],
  ["M6", 106.650, 1.593],
  ["M6", 112.050, 1.593],
]
