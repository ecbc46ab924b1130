# Supply sources of the partition's drop analysis: where the top's M7 straps cross its M6 pins in copy u_part1 (MY),
# which has the fewest crossings, in the partition's own coordinates. Written by the top's grid stage
# (flow/fuling_tcc/partition_sources.tcl, reports/partition_sources_u_part1.toml); the top's floorplan check
# compares the two.
[power]
sources.VDD = [
  ["M6", 5.144, 1.977], ["M6", 5.144, 7.377], ["M6", 5.144, 12.777], ["M6", 5.144, 18.177],
  ["M6", 5.144, 23.577], ["M6", 5.144, 28.977], ["M6", 5.144, 34.377], ["M6", 5.144, 39.777],
  ["M6", 5.144, 45.177], ["M6", 5.144, 50.577], ["M6", 5.144, 55.977], ["M6", 5.144, 61.377],
  ["M6", 5.144, 66.777], ["M6", 5.144, 72.177], ["M6", 5.144, 77.577], ["M6", 5.144, 82.977],
  ["M6", 5.144, 88.377], ["M6", 5.144, 93.777], ["M6", 5.144, 99.177], ["M6", 5.144, 104.577],
  ["M6", 5.144, 109.977], ["M6", 5.144, 115.377], ["M6", 5.144, 120.777], ["M6", 5.144, 126.177],
  ["M6", 5.144, 131.577], ["M6", 5.144, 136.977], ["M6", 10.544, 1.977], ["M6", 10.544, 7.377],
  ["M6", 10.544, 12.777], ["M6", 10.544, 18.177], ["M6", 10.544, 23.577], ["M6", 10.544, 28.977],
  ["M6", 10.544, 34.377], ["M6", 10.544, 39.777], ["M6", 10.544, 45.177], ["M6", 10.544, 50.577],
  ["M6", 10.544, 55.977], ["M6", 10.544, 61.377], ["M6", 10.544, 66.777], ["M6", 10.544, 72.177],
  ["M6", 10.544, 77.577], ["M6", 10.544, 82.977], ["M6", 10.544, 88.377], ["M6", 10.544, 93.777],
  ["M6", 10.544, 99.177], ["M6", 10.544, 104.577], ["M6", 10.544, 109.977], ["M6", 10.544, 115.377],
  ["M6", 10.544, 120.777], ["M6", 10.544, 126.177], ["M6", 10.544, 131.577], ["M6", 10.544, 136.977],
  ["M6", 15.944, 1.977], ["M6", 15.944, 7.377], ["M6", 15.944, 12.777], ["M6", 15.944, 18.177],
  ["M6", 15.944, 23.577], ["M6", 15.944, 28.977], ["M6", 15.944, 34.377], ["M6", 15.944, 39.777],
  ["M6", 15.944, 45.177], ["M6", 15.944, 50.577], ["M6", 15.944, 55.977], ["M6", 15.944, 61.377],
  ["M6", 15.944, 66.777], ["M6", 15.944, 72.177], ["M6", 15.944, 77.577], ["M6", 15.944, 82.977],
  ["M6", 15.944, 88.377], ["M6", 15.944, 93.777], ["M6", 15.944, 99.177], ["M6", 15.944, 104.577],
  ["M6", 15.944, 109.977], ["M6", 15.944, 115.377], ["M6", 15.944, 120.777], ["M6", 15.944, 126.177],
  ["M6", 15.944, 131.577], ["M6", 15.944, 136.977], ["M6", 21.344, 1.977], ["M6", 21.344, 7.377],
  ["M6", 21.344, 12.777], ["M6", 21.344, 18.177], ["M6", 21.344, 23.577], ["M6", 21.344, 28.977],
  ["M6", 21.344, 34.377], ["M6", 21.344, 39.777], ["M6", 21.344, 45.177], ["M6", 21.344, 50.577],
  ["M6", 21.344, 55.977], ["M6", 21.344, 61.377], ["M6", 21.344, 66.777], ["M6", 21.344, 72.177],
  ["M6", 21.344, 77.577], ["M6", 21.344, 82.977], ["M6", 21.344, 88.377], ["M6", 21.344, 93.777],
  ["M6", 21.344, 99.177], ["M6", 21.344, 104.577], ["M6", 21.344, 109.977], ["M6", 21.344, 115.377],
  ["M6", 21.344, 120.777], ["M6", 21.344, 126.177], ["M6", 21.344, 131.577], ["M6", 21.344, 136.977],
  ["M6", 26.744, 1.977], ["M6", 26.744, 7.377], ["M6", 26.744, 12.777], ["M6", 26.744, 18.177],
  ["M6", 26.744, 23.577], ["M6", 26.744, 28.977], ["M6", 26.744, 34.377], ["M6", 26.744, 39.777],
  ["M6", 26.744, 45.177], ["M6", 26.744, 50.577], ["M6", 26.744, 55.977], ["M6", 26.744, 61.377],
  ["M6", 26.744, 66.777], ["M6", 26.744, 72.177], ["M6", 26.744, 77.577], ["M6", 26.744, 82.977],
  ["M6", 26.744, 88.377], ["M6", 26.744, 93.777], ["M6", 26.744, 99.177], ["M6", 26.744, 104.577],
  ["M6", 26.744, 109.977], ["M6", 26.744, 115.377], ["M6", 26.744, 120.777], ["M6", 26.744, 126.177],
  ["M6", 26.744, 131.577], ["M6", 26.744, 136.977], ["M6", 32.144, 1.977], ["M6", 32.144, 7.377],
  ["M6", 32.144, 12.777], ["M6", 32.144, 18.177], ["M6", 32.144, 23.577], ["M6", 32.144, 28.977],
  ["M6", 32.144, 34.377], ["M6", 32.144, 39.777], ["M6", 32.144, 45.177], ["M6", 32.144, 50.577],
  ["M6", 32.144, 55.977], ["M6", 32.144, 61.377], ["M6", 32.144, 66.777], ["M6", 32.144, 72.177],
  ["M6", 32.144, 77.577], ["M6", 32.144, 82.977], ["M6", 32.144, 88.377], ["M6", 32.144, 93.777],
  ["M6", 32.144, 99.177], ["M6", 32.144, 104.577], ["M6", 32.144, 109.977], ["M6", 32.144, 115.377],
  ["M6", 32.144, 120.777], ["M6", 32.144, 126.177], ["M6", 32.144, 131.577], ["M6", 32.144, 136.977],
  ["M6", 37.544, 1.977], ["M6", 37.544, 7.377], ["M6", 37.544, 12.777], ["M6", 37.544, 18.177],
  ["M6", 37.544, 23.577], ["M6", 37.544, 28.977], ["M6", 37.544, 34.377], ["M6", 37.544, 39.777],
  ["M6", 37.544, 45.177], ["M6", 37.544, 50.577], ["M6", 37.544, 55.977], ["M6", 37.544, 61.377],
  ["M6", 37.544, 66.777], ["M6", 37.544, 72.177], ["M6", 37.544, 77.577], ["M6", 37.544, 82.977],
  ["M6", 37.544, 88.377], ["M6", 37.544, 93.777], ["M6", 37.544, 99.177], ["M6", 37.544, 104.577],
  ["M6", 37.544, 109.977], ["M6", 37.544, 115.377], ["M6", 37.544, 120.777], ["M6", 37.544, 126.177],
  ["M6", 37.544, 131.577], ["M6", 37.544, 136.977], ["M6", 42.944, 1.977], ["M6", 42.944, 7.377],
  ["M6", 42.944, 12.777], ["M6", 42.944, 18.177], ["M6", 42.944, 23.577], ["M6", 42.944, 28.977],
  ["M6", 42.944, 34.377], ["M6", 42.944, 39.777], ["M6", 42.944, 45.177], ["M6", 42.944, 50.577],
  ["M6", 42.944, 55.977], ["M6", 42.944, 61.377], ["M6", 42.944, 66.777], ["M6", 42.944, 72.177],
  ["M6", 42.944, 77.577], ["M6", 42.944, 82.977], ["M6", 42.944, 88.377], ["M6", 42.944, 93.777],
  ["M6", 42.944, 99.177], ["M6", 42.944, 104.577], ["M6", 42.944, 109.977], ["M6", 42.944, 115.377],
  ["M6", 42.944, 120.777], ["M6", 42.944, 126.177], ["M6", 42.944, 131.577], ["M6", 42.944, 136.977],
  ["M6", 48.344, 1.977], ["M6", 48.344, 7.377], ["M6", 48.344, 12.777], ["M6", 48.344, 18.177],
  ["M6", 48.344, 23.577], ["M6", 48.344, 28.977], ["M6", 48.344, 34.377], ["M6", 48.344, 39.777],
  ["M6", 48.344, 45.177], ["M6", 48.344, 50.577], ["M6", 48.344, 55.977], ["M6", 48.344, 61.377],
  ["M6", 48.344, 66.777], ["M6", 48.344, 72.177], ["M6", 48.344, 77.577], ["M6", 48.344, 82.977],
  ["M6", 48.344, 88.377], ["M6", 48.344, 93.777], ["M6", 48.344, 99.177], ["M6", 48.344, 104.577],
  ["M6", 48.344, 109.977], ["M6", 48.344, 115.377], ["M6", 48.344, 120.777], ["M6", 48.344, 126.177],
  ["M6", 48.344, 131.577], ["M6", 48.344, 136.977], ["M6", 53.744, 1.977], ["M6", 53.744, 7.377],
  ["M6", 53.744, 12.777], ["M6", 53.744, 18.177], ["M6", 53.744, 23.577], ["M6", 53.744, 28.977],
  ["M6", 53.744, 34.377], ["M6", 53.744, 39.777], ["M6", 53.744, 45.177], ["M6", 53.744, 50.577],
  ["M6", 53.744, 55.977], ["M6", 53.744, 61.377], ["M6", 53.744, 66.777], ["M6", 53.744, 72.177],
  ["M6", 53.744, 77.577], ["M6", 53.744, 82.977], ["M6", 53.744, 88.377], ["M6", 53.744, 93.777],
  ["M6", 53.744, 99.177], ["M6", 53.744, 104.577], ["M6", 53.744, 109.977], ["M6", 53.744, 115.377],
  ["M6", 53.744, 120.777], ["M6", 53.744, 126.177], ["M6", 53.744, 131.577], ["M6", 53.744, 136.977],
  ["M6", 59.144, 1.977], ["M6", 59.144, 7.377], ["M6", 59.144, 12.777], ["M6", 59.144, 18.177],
  ["M6", 59.144, 23.577], ["M6", 59.144, 28.977], ["M6", 59.144, 34.377], ["M6", 59.144, 39.777],
  ["M6", 59.144, 45.177], ["M6", 59.144, 50.577], ["M6", 59.144, 55.977], ["M6", 59.144, 61.377],
  ["M6", 59.144, 66.777], ["M6", 59.144, 72.177], ["M6", 59.144, 77.577], ["M6", 59.144, 82.977],
  ["M6", 59.144, 88.377], ["M6", 59.144, 93.777], ["M6", 59.144, 99.177], ["M6", 59.144, 104.577],
  ["M6", 59.144, 109.977], ["M6", 59.144, 115.377], ["M6", 59.144, 120.777], ["M6", 59.144, 126.177],
  ["M6", 59.144, 131.577], ["M6", 59.144, 136.977], ["M6", 64.544, 1.977], ["M6", 64.544, 7.377],
  ["M6", 64.544, 12.777], ["M6", 64.544, 18.177], ["M6", 64.544, 23.577], ["M6", 64.544, 28.977],
  ["M6", 64.544, 34.377], ["M6", 64.544, 39.777], ["M6", 64.544, 45.177], ["M6", 64.544, 50.577],
  ["M6", 64.544, 55.977], ["M6", 64.544, 61.377], ["M6", 64.544, 66.777], ["M6", 64.544, 72.177],
  ["M6", 64.544, 77.577], ["M6", 64.544, 82.977], ["M6", 64.544, 88.377], ["M6", 64.544, 93.777],
  ["M6", 64.544, 99.177], ["M6", 64.544, 104.577], ["M6", 64.544, 109.977], ["M6", 64.544, 115.377],
  ["M6", 64.544, 120.777], ["M6", 64.544, 126.177], ["M6", 64.544, 131.577], ["M6", 64.544, 136.977],
  ["M6", 69.944, 1.977], ["M6", 69.944, 7.377], ["M6", 69.944, 12.777], ["M6", 69.944, 18.177],
  ["M6", 69.944, 23.577], ["M6", 69.944, 28.977], ["M6", 69.944, 34.377], ["M6", 69.944, 39.777],
  ["M6", 69.944, 45.177], ["M6", 69.944, 50.577], ["M6", 69.944, 55.977], ["M6", 69.944, 61.377],
  ["M6", 69.944, 66.777], ["M6", 69.944, 72.177], ["M6", 69.944, 77.577], ["M6", 69.944, 82.977],
  ["M6", 69.944, 88.377], ["M6", 69.944, 93.777], ["M6", 69.944, 99.177], ["M6", 69.944, 104.577],
  ["M6", 69.944, 109.977], ["M6", 69.944, 115.377], ["M6", 69.944, 120.777], ["M6", 69.944, 126.177],
  ["M6", 69.944, 131.577], ["M6", 69.944, 136.977], ["M6", 75.344, 1.977], ["M6", 75.344, 7.377],
  ["M6", 75.344, 12.777], ["M6", 75.344, 18.177], ["M6", 75.344, 23.577], ["M6", 75.344, 28.977],
  ["M6", 75.344, 34.377], ["M6", 75.344, 39.777], ["M6", 75.344, 45.177], ["M6", 75.344, 50.577],
  ["M6", 75.344, 55.977], ["M6", 75.344, 61.377], ["M6", 75.344, 66.777], ["M6", 75.344, 72.177],
  ["M6", 75.344, 77.577], ["M6", 75.344, 82.977], ["M6", 75.344, 88.377], ["M6", 75.344, 93.777],
  ["M6", 75.344, 99.177], ["M6", 75.344, 104.577], ["M6", 75.344, 109.977], ["M6", 75.344, 115.377],
  ["M6", 75.344, 120.777], ["M6", 75.344, 126.177], ["M6", 75.344, 131.577], ["M6", 75.344, 136.977],
  ["M6", 80.744, 1.977], ["M6", 80.744, 7.377], ["M6", 80.744, 12.777], ["M6", 80.744, 18.177],
  ["M6", 80.744, 23.577], ["M6", 80.744, 28.977], ["M6", 80.744, 34.377], ["M6", 80.744, 39.777],
  ["M6", 80.744, 45.177], ["M6", 80.744, 50.577], ["M6", 80.744, 55.977], ["M6", 80.744, 61.377],
  ["M6", 80.744, 66.777], ["M6", 80.744, 72.177], ["M6", 80.744, 77.577], ["M6", 80.744, 82.977],
  ["M6", 80.744, 88.377], ["M6", 80.744, 93.777], ["M6", 80.744, 99.177], ["M6", 80.744, 104.577],
  ["M6", 80.744, 109.977], ["M6", 80.744, 115.377], ["M6", 80.744, 120.777], ["M6", 80.744, 126.177],
  ["M6", 80.744, 131.577], ["M6", 80.744, 136.977], ["M6", 86.144, 1.977], ["M6", 86.144, 7.377],
  ["M6", 86.144, 12.777], ["M6", 86.144, 18.177], ["M6", 86.144, 23.577], ["M6", 86.144, 28.977],
  ["M6", 86.144, 34.377], ["M6", 86.144, 39.777], ["M6", 86.144, 45.177], ["M6", 86.144, 50.577],
  ["M6", 86.144, 55.977], ["M6", 86.144, 61.377], ["M6", 86.144, 66.777], ["M6", 86.144, 72.177],
  ["M6", 86.144, 77.577], ["M6", 86.144, 82.977], ["M6", 86.144, 88.377], ["M6", 86.144, 93.777],
  ["M6", 86.144, 99.177], ["M6", 86.144, 104.577], ["M6", 86.144, 109.977], ["M6", 86.144, 115.377],
  ["M6", 86.144, 120.777], ["M6", 86.144, 126.177], ["M6", 86.144, 131.577], ["M6", 86.144, 136.977],
  ["M6", 91.544, 1.977], ["M6", 91.544, 7.377], ["M6", 91.544, 12.777], ["M6", 91.544, 18.177],
  ["M6", 91.544, 23.577], ["M6", 91.544, 28.977], ["M6", 91.544, 34.377], ["M6", 91.544, 39.777],
  ["M6", 91.544, 45.177], ["M6", 91.544, 50.577], ["M6", 91.544, 55.977], ["M6", 91.544, 61.377],
  ["M6", 91.544, 66.777], ["M6", 91.544, 72.177], ["M6", 91.544, 77.577], ["M6", 91.544, 82.977],
  ["M6", 91.544, 88.377], ["M6", 91.544, 93.777], ["M6", 91.544, 99.177], ["M6", 91.544, 104.577],
  ["M6", 91.544, 109.977], ["M6", 91.544, 115.377], ["M6", 91.544, 120.777], ["M6", 91.544, 126.177],
  ["M6", 91.544, 131.577], ["M6", 91.544, 136.977], ["M6", 96.944, 1.977], ["M6", 96.944, 7.377],
  ["M6", 96.944, 12.777], ["M6", 96.944, 18.177], ["M6", 96.944, 23.577], ["M6", 96.944, 28.977],
  ["M6", 96.944, 34.377], ["M6", 96.944, 39.777], ["M6", 96.944, 45.177], ["M6", 96.944, 50.577],
  ["M6", 96.944, 55.977], ["M6", 96.944, 61.377], ["M6", 96.944, 66.777], ["M6", 96.944, 72.177],
  ["M6", 96.944, 77.577], ["M6", 96.944, 82.977], ["M6", 96.944, 88.377], ["M6", 96.944, 93.777],
  ["M6", 96.944, 99.177], ["M6", 96.944, 104.577], ["M6", 96.944, 109.977], ["M6", 96.944, 115.377],
  ["M6", 96.944, 120.777], ["M6", 96.944, 126.177], ["M6", 96.944, 131.577], ["M6", 96.944, 136.977],
  ["M6", 102.344, 1.977], ["M6", 102.344, 7.377], ["M6", 102.344, 12.777], ["M6", 102.344, 18.177],
  ["M6", 102.344, 23.577], ["M6", 102.344, 28.977], ["M6", 102.344, 34.377], ["M6", 102.344, 39.777],
  ["M6", 102.344, 45.177], ["M6", 102.344, 50.577], ["M6", 102.344, 55.977], ["M6", 102.344, 61.377],
  ["M6", 102.344, 66.777], ["M6", 102.344, 72.177], ["M6", 102.344, 77.577], ["M6", 102.344, 82.977],
  ["M6", 102.344, 88.377], ["M6", 102.344, 93.777], ["M6", 102.344, 99.177], ["M6", 102.344, 104.577],
  ["M6", 102.344, 109.977], ["M6", 102.344, 115.377], ["M6", 102.344, 120.777], ["M6", 102.344, 126.177],
  ["M6", 102.344, 131.577], ["M6", 102.344, 136.977], ["M6", 107.744, 1.977], ["M6", 107.744, 7.377],
  ["M6", 107.744, 12.777], ["M6", 107.744, 18.177], ["M6", 107.744, 23.577], ["M6", 107.744, 28.977],
  ["M6", 107.744, 34.377], ["M6", 107.744, 39.777], ["M6", 107.744, 45.177], ["M6", 107.744, 50.577],
  ["M6", 107.744, 55.977], ["M6", 107.744, 61.377], ["M6", 107.744, 66.777], ["M6", 107.744, 72.177],
  ["M6", 107.744, 77.577], ["M6", 107.744, 82.977], ["M6", 107.744, 88.377], ["M6", 107.744, 93.777],
  ["M6", 107.744, 99.177], ["M6", 107.744, 104.577], ["M6", 107.744, 109.977], ["M6", 107.744, 115.377],
  ["M6", 107.744, 120.777], ["M6", 107.744, 126.177], ["M6", 107.744, 131.577], ["M6", 107.744, 136.977],
  ["M6", 113.144, 1.977], ["M6", 113.144, 7.377], ["M6", 113.144, 12.777], ["M6", 113.144, 18.177],
  ["M6", 113.144, 23.577], ["M6", 113.144, 28.977], ["M6", 113.144, 34.377], ["M6", 113.144, 39.777],
  ["M6", 113.144, 45.177], ["M6", 113.144, 50.577], ["M6", 113.144, 55.977], ["M6", 113.144, 61.377],
  ["M6", 113.144, 66.777], ["M6", 113.144, 72.177], ["M6", 113.144, 77.577], ["M6", 113.144, 82.977],
  ["M6", 113.144, 88.377], ["M6", 113.144, 93.777], ["M6", 113.144, 99.177], ["M6", 113.144, 104.577],
  ["M6", 113.144, 109.977], ["M6", 113.144, 115.377], ["M6", 113.144, 120.777], ["M6", 113.144, 126.177],
  ["M6", 113.144, 131.577], ["M6", 113.144, 136.977], ["M6", 118.544, 1.977], ["M6", 118.544, 7.377],
  ["M6", 118.544, 12.777], ["M6", 118.544, 18.177], ["M6", 118.544, 23.577], ["M6", 118.544, 28.977],
  ["M6", 118.544, 34.377], ["M6", 118.544, 39.777], ["M6", 118.544, 45.177], ["M6", 118.544, 50.577],
  ["M6", 118.544, 55.977], ["M6", 118.544, 61.377], ["M6", 118.544, 66.777], ["M6", 118.544, 72.177],
  ["M6", 118.544, 77.577], ["M6", 118.544, 82.977], ["M6", 118.544, 88.377], ["M6", 118.544, 93.777],
  ["M6", 118.544, 99.177], ["M6", 118.544, 104.577], ["M6", 118.544, 109.977], ["M6", 118.544, 115.377],
  ["M6", 118.544, 120.777], ["M6", 118.544, 126.177], ["M6", 118.544, 131.577], ["M6", 118.544, 136.977],
  ["M6", 123.944, 1.977], ["M6", 123.944, 7.377], ["M6", 123.944, 12.777], ["M6", 123.944, 18.177],
  ["M6", 123.944, 23.577], ["M6", 123.944, 28.977], ["M6", 123.944, 34.377], ["M6", 123.944, 39.777],
  ["M6", 123.944, 45.177], ["M6", 123.944, 50.577], ["M6", 123.944, 55.977], ["M6", 123.944, 61.377],
  ["M6", 123.944, 66.777], ["M6", 123.944, 72.177], ["M6", 123.944, 77.577], ["M6", 123.944, 82.977],
  ["M6", 123.944, 88.377], ["M6", 123.944, 93.777], ["M6", 123.944, 99.177], ["M6", 123.944, 104.577],
  ["M6", 123.944, 109.977], ["M6", 123.944, 115.377], ["M6", 123.944, 120.777], ["M6", 123.944, 126.177],
  ["M6", 123.944, 131.577], ["M6", 123.944, 136.977], ["M6", 129.344, 1.977], ["M6", 129.344, 7.377],
  ["M6", 129.344, 12.777], ["M6", 129.344, 18.177], ["M6", 129.344, 23.577], ["M6", 129.344, 28.977],
  ["M6", 129.344, 34.377], ["M6", 129.344, 39.777], ["M6", 129.344, 45.177], ["M6", 129.344, 50.577],
  ["M6", 129.344, 55.977], ["M6", 129.344, 61.377], ["M6", 129.344, 66.777], ["M6", 129.344, 72.177],
  ["M6", 129.344, 77.577], ["M6", 129.344, 82.977], ["M6", 129.344, 88.377], ["M6", 129.344, 93.777],
  ["M6", 129.344, 99.177], ["M6", 129.344, 104.577], ["M6", 129.344, 109.977], ["M6", 129.344, 115.377],
  ["M6", 129.344, 120.777], ["M6", 129.344, 126.177], ["M6", 129.344, 131.577], ["M6", 129.344, 136.977],
  ["M6", 134.744, 1.977], ["M6", 134.744, 7.377], ["M6", 134.744, 12.777], ["M6", 134.744, 18.177],
  ["M6", 134.744, 23.577], ["M6", 134.744, 28.977], ["M6", 134.744, 34.377], ["M6", 134.744, 39.777],
  ["M6", 134.744, 45.177], ["M6", 134.744, 50.577], ["M6", 134.744, 55.977], ["M6", 134.744, 61.377],
  ["M6", 134.744, 66.777], ["M6", 134.744, 72.177], ["M6", 134.744, 77.577], ["M6", 134.744, 82.977],
  ["M6", 134.744, 88.377], ["M6", 134.744, 93.777], ["M6", 134.744, 99.177], ["M6", 134.744, 104.577],
  ["M6", 134.744, 109.977], ["M6", 134.744, 115.377], ["M6", 134.744, 120.777], ["M6", 134.744, 126.177],
  ["M6", 134.744, 131.577], ["M6", 134.744, 136.977], ["M6", 140.144, 1.977], ["M6", 140.144, 7.377],
  ["M6", 140.144, 12.777], ["M6", 140.144, 18.177], ["M6", 140.144, 23.577], ["M6", 140.144, 28.977],
  ["M6", 140.144, 34.377], ["M6", 140.144, 39.777], ["M6", 140.144, 45.177], ["M6", 140.144, 50.577],
  ["M6", 140.144, 55.977], ["M6", 140.144, 61.377], ["M6", 140.144, 66.777], ["M6", 140.144, 72.177],
  ["M6", 140.144, 77.577], ["M6", 140.144, 82.977], ["M6", 140.144, 88.377], ["M6", 140.144, 93.777],
  ["M6", 140.144, 99.177], ["M6", 140.144, 104.577], ["M6", 140.144, 109.977], ["M6", 140.144, 115.377],
  ["M6", 140.144, 120.777], ["M6", 140.144, 126.177], ["M6", 140.144, 131.577], ["M6", 140.144, 136.977],
  ["M6", 145.544, 1.977], ["M6", 145.544, 7.377], ["M6", 145.544, 12.777], ["M6", 145.544, 18.177],
  ["M6", 145.544, 23.577], ["M6", 145.544, 28.977], ["M6", 145.544, 34.377], ["M6", 145.544, 39.777],
  ["M6", 145.544, 45.177], ["M6", 145.544, 50.577], ["M6", 145.544, 55.977], ["M6", 145.544, 61.377],
  ["M6", 145.544, 66.777], ["M6", 145.544, 72.177], ["M6", 145.544, 77.577], ["M6", 145.544, 82.977],
  ["M6", 145.544, 88.377], ["M6", 145.544, 93.777], ["M6", 145.544, 99.177], ["M6", 145.544, 104.577],
  ["M6", 145.544, 109.977], ["M6", 145.544, 115.377], ["M6", 145.544, 120.777], ["M6", 145.544, 126.177],
  ["M6", 145.544, 131.577], ["M6", 145.544, 136.977], ["M6", 150.944, 1.977], ["M6", 150.944, 7.377],
  ["M6", 150.944, 12.777], ["M6", 150.944, 18.177], ["M6", 150.944, 23.577], ["M6", 150.944, 28.977],
  ["M6", 150.944, 34.377], ["M6", 150.944, 39.777], ["M6", 150.944, 45.177], ["M6", 150.944, 50.577],
  ["M6", 150.944, 55.977], ["M6", 150.944, 61.377], ["M6", 150.944, 66.777], ["M6", 150.944, 72.177],
  ["M6", 150.944, 77.577], ["M6", 150.944, 82.977], ["M6", 150.944, 88.377], ["M6", 150.944, 93.777],
  ["M6", 150.944, 99.177], ["M6", 150.944, 104.577], ["M6", 150.944, 109.977], ["M6", 150.944, 115.377],
  ["M6", 150.944, 120.777], ["M6", 150.944, 126.177], ["M6", 150.944, 131.577], ["M6", 150.944, 136.977],
  ["M6", 156.344, 1.977], ["M6", 156.344, 7.377], ["M6", 156.344, 12.777], ["M6", 156.344, 18.177],
  ["M6", 156.344, 23.577], ["M6", 156.344, 28.977], ["M6", 156.344, 34.377], ["M6", 156.344, 39.777],
  ["M6", 156.344, 45.177], ["M6", 156.344, 50.577], ["M6", 156.344, 55.977], ["M6", 156.344, 61.377],
  ["M6", 156.344, 66.777], ["M6", 156.344, 72.177], ["M6", 156.344, 77.577], ["M6", 156.344, 82.977],
  ["M6", 156.344, 88.377], ["M6", 156.344, 93.777], ["M6", 156.344, 99.177], ["M6", 156.344, 104.577],
  ["M6", 156.344, 109.977], ["M6", 156.344, 115.377], ["M6", 156.344, 120.777], ["M6", 156.344, 126.177],
  ["M6", 156.344, 131.577], ["M6", 156.344, 136.977], ["M6", 161.744, 1.977], ["M6", 161.744, 7.377],
  ["M6", 161.744, 12.777], ["M6", 161.744, 18.177], ["M6", 161.744, 23.577], ["M6", 161.744, 28.977],
  ["M6", 161.744, 34.377], ["M6", 161.744, 39.777], ["M6", 161.744, 45.177], ["M6", 161.744, 50.577],
  ["M6", 161.744, 55.977], ["M6", 161.744, 61.377], ["M6", 161.744, 66.777], ["M6", 161.744, 72.177],
  ["M6", 161.744, 77.577], ["M6", 161.744, 82.977], ["M6", 161.744, 88.377], ["M6", 161.744, 93.777],
  ["M6", 161.744, 99.177], ["M6", 161.744, 104.577], ["M6", 161.744, 109.977], ["M6", 161.744, 115.377],
  ["M6", 161.744, 120.777], ["M6", 161.744, 126.177], ["M6", 161.744, 131.577], ["M6", 161.744, 136.977],
  ["M6", 167.144, 1.977], ["M6", 167.144, 7.377], ["M6", 167.144, 12.777], ["M6", 167.144, 18.177],
  ["M6", 167.144, 23.577], ["M6", 167.144, 28.977], ["M6", 167.144, 34.377], ["M6", 167.144, 39.777],
  ["M6", 167.144, 45.177], ["M6", 167.144, 50.577], ["M6", 167.144, 55.977], ["M6", 167.144, 61.377],
  ["M6", 167.144, 66.777], ["M6", 167.144, 72.177], ["M6", 167.144, 77.577], ["M6", 167.144, 82.977],
  ["M6", 167.144, 88.377], ["M6", 167.144, 93.777], ["M6", 167.144, 99.177], ["M6", 167.144, 104.577],
  ["M6", 167.144, 109.977], ["M6", 167.144, 115.377], ["M6", 167.144, 120.777], ["M6", 167.144, 126.177],
  ["M6", 167.144, 131.577], ["M6", 167.144, 136.977],
]
sources.VSS = [
  ["M6", 4.184, 1.593], ["M6", 4.184, 6.993], ["M6", 4.184, 12.393], ["M6", 4.184, 17.793],
  ["M6", 4.184, 23.193], ["M6", 4.184, 28.593], ["M6", 4.184, 33.993], ["M6", 4.184, 39.393],
  ["M6", 4.184, 44.793], ["M6", 4.184, 50.193], ["M6", 4.184, 55.593], ["M6", 4.184, 60.993],
  ["M6", 4.184, 66.393], ["M6", 4.184, 71.793], ["M6", 4.184, 77.193], ["M6", 4.184, 82.593],
  ["M6", 4.184, 87.993], ["M6", 4.184, 93.393], ["M6", 4.184, 98.793], ["M6", 4.184, 104.193],
  ["M6", 4.184, 109.593], ["M6", 4.184, 114.993], ["M6", 4.184, 120.393], ["M6", 4.184, 125.793],
  ["M6", 4.184, 131.193], ["M6", 4.184, 136.593], ["M6", 9.584, 1.593], ["M6", 9.584, 6.993],
  ["M6", 9.584, 12.393], ["M6", 9.584, 17.793], ["M6", 9.584, 23.193], ["M6", 9.584, 28.593],
  ["M6", 9.584, 33.993], ["M6", 9.584, 39.393], ["M6", 9.584, 44.793], ["M6", 9.584, 50.193],
  ["M6", 9.584, 55.593], ["M6", 9.584, 60.993], ["M6", 9.584, 66.393], ["M6", 9.584, 71.793],
  ["M6", 9.584, 77.193], ["M6", 9.584, 82.593], ["M6", 9.584, 87.993], ["M6", 9.584, 93.393],
  ["M6", 9.584, 98.793], ["M6", 9.584, 104.193], ["M6", 9.584, 109.593], ["M6", 9.584, 114.993],
  ["M6", 9.584, 120.393], ["M6", 9.584, 125.793], ["M6", 9.584, 131.193], ["M6", 9.584, 136.593],
  ["M6", 14.984, 1.593], ["M6", 14.984, 6.993], ["M6", 14.984, 12.393], ["M6", 14.984, 17.793],
  ["M6", 14.984, 23.193], ["M6", 14.984, 28.593], ["M6", 14.984, 33.993], ["M6", 14.984, 39.393],
  ["M6", 14.984, 44.793], ["M6", 14.984, 50.193], ["M6", 14.984, 55.593], ["M6", 14.984, 60.993],
  ["M6", 14.984, 66.393], ["M6", 14.984, 71.793], ["M6", 14.984, 77.193], ["M6", 14.984, 82.593],
  ["M6", 14.984, 87.993], ["M6", 14.984, 93.393], ["M6", 14.984, 98.793], ["M6", 14.984, 104.193],
  ["M6", 14.984, 109.593], ["M6", 14.984, 114.993], ["M6", 14.984, 120.393], ["M6", 14.984, 125.793],
  ["M6", 14.984, 131.193], ["M6", 14.984, 136.593], ["M6", 20.384, 1.593], ["M6", 20.384, 6.993],
  ["M6", 20.384, 12.393], ["M6", 20.384, 17.793], ["M6", 20.384, 23.193], ["M6", 20.384, 28.593],
  ["M6", 20.384, 33.993], ["M6", 20.384, 39.393], ["M6", 20.384, 44.793], ["M6", 20.384, 50.193],
  ["M6", 20.384, 55.593], ["M6", 20.384, 60.993], ["M6", 20.384, 66.393], ["M6", 20.384, 71.793],
  ["M6", 20.384, 77.193], ["M6", 20.384, 82.593], ["M6", 20.384, 87.993], ["M6", 20.384, 93.393],
  ["M6", 20.384, 98.793], ["M6", 20.384, 104.193], ["M6", 20.384, 109.593], ["M6", 20.384, 114.993],
  ["M6", 20.384, 120.393], ["M6", 20.384, 125.793], ["M6", 20.384, 131.193], ["M6", 20.384, 136.593],
  ["M6", 25.784, 1.593], ["M6", 25.784, 6.993], ["M6", 25.784, 12.393], ["M6", 25.784, 17.793],
  ["M6", 25.784, 23.193], ["M6", 25.784, 28.593], ["M6", 25.784, 33.993], ["M6", 25.784, 39.393],
  ["M6", 25.784, 44.793], ["M6", 25.784, 50.193], ["M6", 25.784, 55.593], ["M6", 25.784, 60.993],
  ["M6", 25.784, 66.393], ["M6", 25.784, 71.793], ["M6", 25.784, 77.193], ["M6", 25.784, 82.593],
  ["M6", 25.784, 87.993], ["M6", 25.784, 93.393], ["M6", 25.784, 98.793], ["M6", 25.784, 104.193],
  ["M6", 25.784, 109.593], ["M6", 25.784, 114.993], ["M6", 25.784, 120.393], ["M6", 25.784, 125.793],
  ["M6", 25.784, 131.193], ["M6", 25.784, 136.593], ["M6", 31.184, 1.593], ["M6", 31.184, 6.993],
  ["M6", 31.184, 12.393], ["M6", 31.184, 17.793], ["M6", 31.184, 23.193], ["M6", 31.184, 28.593],
  ["M6", 31.184, 33.993], ["M6", 31.184, 39.393], ["M6", 31.184, 44.793], ["M6", 31.184, 50.193],
  ["M6", 31.184, 55.593], ["M6", 31.184, 60.993], ["M6", 31.184, 66.393], ["M6", 31.184, 71.793],
  ["M6", 31.184, 77.193], ["M6", 31.184, 82.593], ["M6", 31.184, 87.993], ["M6", 31.184, 93.393],
  ["M6", 31.184, 98.793], ["M6", 31.184, 104.193], ["M6", 31.184, 109.593], ["M6", 31.184, 114.993],
  ["M6", 31.184, 120.393], ["M6", 31.184, 125.793], ["M6", 31.184, 131.193], ["M6", 31.184, 136.593],
  ["M6", 36.584, 1.593], ["M6", 36.584, 6.993], ["M6", 36.584, 12.393], ["M6", 36.584, 17.793],
  ["M6", 36.584, 23.193], ["M6", 36.584, 28.593], ["M6", 36.584, 33.993], ["M6", 36.584, 39.393],
  ["M6", 36.584, 44.793], ["M6", 36.584, 50.193], ["M6", 36.584, 55.593], ["M6", 36.584, 60.993],
  ["M6", 36.584, 66.393], ["M6", 36.584, 71.793], ["M6", 36.584, 77.193], ["M6", 36.584, 82.593],
  ["M6", 36.584, 87.993], ["M6", 36.584, 93.393], ["M6", 36.584, 98.793], ["M6", 36.584, 104.193],
  ["M6", 36.584, 109.593], ["M6", 36.584, 114.993], ["M6", 36.584, 120.393], ["M6", 36.584, 125.793],
  ["M6", 36.584, 131.193], ["M6", 36.584, 136.593], ["M6", 41.984, 1.593], ["M6", 41.984, 6.993],
  ["M6", 41.984, 12.393], ["M6", 41.984, 17.793], ["M6", 41.984, 23.193], ["M6", 41.984, 28.593],
  ["M6", 41.984, 33.993], ["M6", 41.984, 39.393], ["M6", 41.984, 44.793], ["M6", 41.984, 50.193],
  ["M6", 41.984, 55.593], ["M6", 41.984, 60.993], ["M6", 41.984, 66.393], ["M6", 41.984, 71.793],
  ["M6", 41.984, 77.193], ["M6", 41.984, 82.593], ["M6", 41.984, 87.993], ["M6", 41.984, 93.393],
  ["M6", 41.984, 98.793], ["M6", 41.984, 104.193], ["M6", 41.984, 109.593], ["M6", 41.984, 114.993],
  ["M6", 41.984, 120.393], ["M6", 41.984, 125.793], ["M6", 41.984, 131.193], ["M6", 41.984, 136.593],
  ["M6", 47.384, 1.593], ["M6", 47.384, 6.993], ["M6", 47.384, 12.393], ["M6", 47.384, 17.793],
  ["M6", 47.384, 23.193], ["M6", 47.384, 28.593], ["M6", 47.384, 33.993], ["M6", 47.384, 39.393],
  ["M6", 47.384, 44.793], ["M6", 47.384, 50.193], ["M6", 47.384, 55.593], ["M6", 47.384, 60.993],
  ["M6", 47.384, 66.393], ["M6", 47.384, 71.793], ["M6", 47.384, 77.193], ["M6", 47.384, 82.593],
  ["M6", 47.384, 87.993], ["M6", 47.384, 93.393], ["M6", 47.384, 98.793], ["M6", 47.384, 104.193],
  ["M6", 47.384, 109.593], ["M6", 47.384, 114.993], ["M6", 47.384, 120.393], ["M6", 47.384, 125.793],
  ["M6", 47.384, 131.193], ["M6", 47.384, 136.593], ["M6", 52.784, 1.593], ["M6", 52.784, 6.993],
  ["M6", 52.784, 12.393], ["M6", 52.784, 17.793], ["M6", 52.784, 23.193], ["M6", 52.784, 28.593],
  ["M6", 52.784, 33.993], ["M6", 52.784, 39.393], ["M6", 52.784, 44.793], ["M6", 52.784, 50.193],
  ["M6", 52.784, 55.593], ["M6", 52.784, 60.993], ["M6", 52.784, 66.393], ["M6", 52.784, 71.793],
  ["M6", 52.784, 77.193], ["M6", 52.784, 82.593], ["M6", 52.784, 87.993], ["M6", 52.784, 93.393],
  ["M6", 52.784, 98.793], ["M6", 52.784, 104.193], ["M6", 52.784, 109.593], ["M6", 52.784, 114.993],
  ["M6", 52.784, 120.393], ["M6", 52.784, 125.793], ["M6", 52.784, 131.193], ["M6", 52.784, 136.593],
  ["M6", 58.184, 1.593], ["M6", 58.184, 6.993], ["M6", 58.184, 12.393], ["M6", 58.184, 17.793],
  ["M6", 58.184, 23.193], ["M6", 58.184, 28.593], ["M6", 58.184, 33.993], ["M6", 58.184, 39.393],
  ["M6", 58.184, 44.793], ["M6", 58.184, 50.193], ["M6", 58.184, 55.593], ["M6", 58.184, 60.993],
  ["M6", 58.184, 66.393], ["M6", 58.184, 71.793], ["M6", 58.184, 77.193], ["M6", 58.184, 82.593],
  ["M6", 58.184, 87.993], ["M6", 58.184, 93.393], ["M6", 58.184, 98.793], ["M6", 58.184, 104.193],
  ["M6", 58.184, 109.593], ["M6", 58.184, 114.993], ["M6", 58.184, 120.393], ["M6", 58.184, 125.793],
  ["M6", 58.184, 131.193], ["M6", 58.184, 136.593], ["M6", 63.584, 1.593], ["M6", 63.584, 6.993],
  ["M6", 63.584, 12.393], ["M6", 63.584, 17.793], ["M6", 63.584, 23.193], ["M6", 63.584, 28.593],
  ["M6", 63.584, 33.993], ["M6", 63.584, 39.393], ["M6", 63.584, 44.793], ["M6", 63.584, 50.193],
  ["M6", 63.584, 55.593], ["M6", 63.584, 60.993], ["M6", 63.584, 66.393], ["M6", 63.584, 71.793],
  ["M6", 63.584, 77.193], ["M6", 63.584, 82.593], ["M6", 63.584, 87.993], ["M6", 63.584, 93.393],
  ["M6", 63.584, 98.793], ["M6", 63.584, 104.193], ["M6", 63.584, 109.593], ["M6", 63.584, 114.993],
  ["M6", 63.584, 120.393], ["M6", 63.584, 125.793], ["M6", 63.584, 131.193], ["M6", 63.584, 136.593],
  ["M6", 68.984, 1.593], ["M6", 68.984, 6.993], ["M6", 68.984, 12.393], ["M6", 68.984, 17.793],
  ["M6", 68.984, 23.193], ["M6", 68.984, 28.593], ["M6", 68.984, 33.993], ["M6", 68.984, 39.393],
  ["M6", 68.984, 44.793], ["M6", 68.984, 50.193], ["M6", 68.984, 55.593], ["M6", 68.984, 60.993],
  ["M6", 68.984, 66.393], ["M6", 68.984, 71.793], ["M6", 68.984, 77.193], ["M6", 68.984, 82.593],
  ["M6", 68.984, 87.993], ["M6", 68.984, 93.393], ["M6", 68.984, 98.793], ["M6", 68.984, 104.193],
  ["M6", 68.984, 109.593], ["M6", 68.984, 114.993], ["M6", 68.984, 120.393], ["M6", 68.984, 125.793],
  ["M6", 68.984, 131.193], ["M6", 68.984, 136.593], ["M6", 74.384, 1.593], ["M6", 74.384, 6.993],
  ["M6", 74.384, 12.393], ["M6", 74.384, 17.793], ["M6", 74.384, 23.193], ["M6", 74.384, 28.593],
  ["M6", 74.384, 33.993], ["M6", 74.384, 39.393], ["M6", 74.384, 44.793], ["M6", 74.384, 50.193],
  ["M6", 74.384, 55.593], ["M6", 74.384, 60.993], ["M6", 74.384, 66.393], ["M6", 74.384, 71.793],
  ["M6", 74.384, 77.193], ["M6", 74.384, 82.593], ["M6", 74.384, 87.993], ["M6", 74.384, 93.393],
  ["M6", 74.384, 98.793], ["M6", 74.384, 104.193], ["M6", 74.384, 109.593], ["M6", 74.384, 114.993],
  ["M6", 74.384, 120.393], ["M6", 74.384, 125.793], ["M6", 74.384, 131.193], ["M6", 74.384, 136.593],
  ["M6", 79.784, 1.593], ["M6", 79.784, 6.993], ["M6", 79.784, 12.393], ["M6", 79.784, 17.793],
  ["M6", 79.784, 23.193], ["M6", 79.784, 28.593], ["M6", 79.784, 33.993], ["M6", 79.784, 39.393],
  ["M6", 79.784, 44.793], ["M6", 79.784, 50.193], ["M6", 79.784, 55.593], ["M6", 79.784, 60.993],
  ["M6", 79.784, 66.393], ["M6", 79.784, 71.793], ["M6", 79.784, 77.193], ["M6", 79.784, 82.593],
  ["M6", 79.784, 87.993], ["M6", 79.784, 93.393], ["M6", 79.784, 98.793], ["M6", 79.784, 104.193],
  ["M6", 79.784, 109.593], ["M6", 79.784, 114.993], ["M6", 79.784, 120.393], ["M6", 79.784, 125.793],
  ["M6", 79.784, 131.193], ["M6", 79.784, 136.593], ["M6", 85.184, 1.593], ["M6", 85.184, 6.993],
  ["M6", 85.184, 12.393], ["M6", 85.184, 17.793], ["M6", 85.184, 23.193], ["M6", 85.184, 28.593],
  ["M6", 85.184, 33.993], ["M6", 85.184, 39.393], ["M6", 85.184, 44.793], ["M6", 85.184, 50.193],
  ["M6", 85.184, 55.593], ["M6", 85.184, 60.993], ["M6", 85.184, 66.393], ["M6", 85.184, 71.793],
  ["M6", 85.184, 77.193], ["M6", 85.184, 82.593], ["M6", 85.184, 87.993], ["M6", 85.184, 93.393],
  ["M6", 85.184, 98.793], ["M6", 85.184, 104.193], ["M6", 85.184, 109.593], ["M6", 85.184, 114.993],
  ["M6", 85.184, 120.393], ["M6", 85.184, 125.793], ["M6", 85.184, 131.193], ["M6", 85.184, 136.593],
  ["M6", 90.584, 1.593], ["M6", 90.584, 6.993], ["M6", 90.584, 12.393], ["M6", 90.584, 17.793],
  ["M6", 90.584, 23.193], ["M6", 90.584, 28.593], ["M6", 90.584, 33.993], ["M6", 90.584, 39.393],
  ["M6", 90.584, 44.793], ["M6", 90.584, 50.193], ["M6", 90.584, 55.593], ["M6", 90.584, 60.993],
  ["M6", 90.584, 66.393], ["M6", 90.584, 71.793], ["M6", 90.584, 77.193], ["M6", 90.584, 82.593],
  ["M6", 90.584, 87.993], ["M6", 90.584, 93.393], ["M6", 90.584, 98.793], ["M6", 90.584, 104.193],
  ["M6", 90.584, 109.593], ["M6", 90.584, 114.993], ["M6", 90.584, 120.393], ["M6", 90.584, 125.793],
  ["M6", 90.584, 131.193], ["M6", 90.584, 136.593], ["M6", 95.984, 1.593], ["M6", 95.984, 6.993],
  ["M6", 95.984, 12.393], ["M6", 95.984, 17.793], ["M6", 95.984, 23.193], ["M6", 95.984, 28.593],
  ["M6", 95.984, 33.993], ["M6", 95.984, 39.393], ["M6", 95.984, 44.793], ["M6", 95.984, 50.193],
  ["M6", 95.984, 55.593], ["M6", 95.984, 60.993], ["M6", 95.984, 66.393], ["M6", 95.984, 71.793],
  ["M6", 95.984, 77.193], ["M6", 95.984, 82.593], ["M6", 95.984, 87.993], ["M6", 95.984, 93.393],
  ["M6", 95.984, 98.793], ["M6", 95.984, 104.193], ["M6", 95.984, 109.593], ["M6", 95.984, 114.993],
  ["M6", 95.984, 120.393], ["M6", 95.984, 125.793], ["M6", 95.984, 131.193], ["M6", 95.984, 136.593],
  ["M6", 101.384, 1.593], ["M6", 101.384, 6.993], ["M6", 101.384, 12.393], ["M6", 101.384, 17.793],
  ["M6", 101.384, 23.193], ["M6", 101.384, 28.593], ["M6", 101.384, 33.993], ["M6", 101.384, 39.393],
  ["M6", 101.384, 44.793], ["M6", 101.384, 50.193], ["M6", 101.384, 55.593], ["M6", 101.384, 60.993],
  ["M6", 101.384, 66.393], ["M6", 101.384, 71.793], ["M6", 101.384, 77.193], ["M6", 101.384, 82.593],
  ["M6", 101.384, 87.993], ["M6", 101.384, 93.393], ["M6", 101.384, 98.793], ["M6", 101.384, 104.193],
  ["M6", 101.384, 109.593], ["M6", 101.384, 114.993], ["M6", 101.384, 120.393], ["M6", 101.384, 125.793],
  ["M6", 101.384, 131.193], ["M6", 101.384, 136.593], ["M6", 106.784, 1.593], ["M6", 106.784, 6.993],
  ["M6", 106.784, 12.393], ["M6", 106.784, 17.793], ["M6", 106.784, 23.193], ["M6", 106.784, 28.593],
  ["M6", 106.784, 33.993], ["M6", 106.784, 39.393], ["M6", 106.784, 44.793], ["M6", 106.784, 50.193],
  ["M6", 106.784, 55.593], ["M6", 106.784, 60.993], ["M6", 106.784, 66.393], ["M6", 106.784, 71.793],
  ["M6", 106.784, 77.193], ["M6", 106.784, 82.593], ["M6", 106.784, 87.993], ["M6", 106.784, 93.393],
  ["M6", 106.784, 98.793], ["M6", 106.784, 104.193], ["M6", 106.784, 109.593], ["M6", 106.784, 114.993],
  ["M6", 106.784, 120.393], ["M6", 106.784, 125.793], ["M6", 106.784, 131.193], ["M6", 106.784, 136.593],
  ["M6", 112.184, 1.593], ["M6", 112.184, 6.993], ["M6", 112.184, 12.393], ["M6", 112.184, 17.793],
  ["M6", 112.184, 23.193], ["M6", 112.184, 28.593], ["M6", 112.184, 33.993], ["M6", 112.184, 39.393],
  ["M6", 112.184, 44.793], ["M6", 112.184, 50.193], ["M6", 112.184, 55.593], ["M6", 112.184, 60.993],
  ["M6", 112.184, 66.393], ["M6", 112.184, 71.793], ["M6", 112.184, 77.193], ["M6", 112.184, 82.593],
  ["M6", 112.184, 87.993], ["M6", 112.184, 93.393], ["M6", 112.184, 98.793], ["M6", 112.184, 104.193],
  ["M6", 112.184, 109.593], ["M6", 112.184, 114.993], ["M6", 112.184, 120.393], ["M6", 112.184, 125.793],
  ["M6", 112.184, 131.193], ["M6", 112.184, 136.593], ["M6", 117.584, 1.593], ["M6", 117.584, 6.993],
  ["M6", 117.584, 12.393], ["M6", 117.584, 17.793], ["M6", 117.584, 23.193], ["M6", 117.584, 28.593],
  ["M6", 117.584, 33.993], ["M6", 117.584, 39.393], ["M6", 117.584, 44.793], ["M6", 117.584, 50.193],
  ["M6", 117.584, 55.593], ["M6", 117.584, 60.993], ["M6", 117.584, 66.393], ["M6", 117.584, 71.793],
  ["M6", 117.584, 77.193], ["M6", 117.584, 82.593], ["M6", 117.584, 87.993], ["M6", 117.584, 93.393],
  ["M6", 117.584, 98.793], ["M6", 117.584, 104.193], ["M6", 117.584, 109.593], ["M6", 117.584, 114.993],
  ["M6", 117.584, 120.393], ["M6", 117.584, 125.793], ["M6", 117.584, 131.193], ["M6", 117.584, 136.593],
  ["M6", 122.984, 1.593], ["M6", 122.984, 6.993], ["M6", 122.984, 12.393], ["M6", 122.984, 17.793],
  ["M6", 122.984, 23.193], ["M6", 122.984, 28.593], ["M6", 122.984, 33.993], ["M6", 122.984, 39.393],
  ["M6", 122.984, 44.793], ["M6", 122.984, 50.193], ["M6", 122.984, 55.593], ["M6", 122.984, 60.993],
  ["M6", 122.984, 66.393], ["M6", 122.984, 71.793], ["M6", 122.984, 77.193], ["M6", 122.984, 82.593],
  ["M6", 122.984, 87.993], ["M6", 122.984, 93.393], ["M6", 122.984, 98.793], ["M6", 122.984, 104.193],
  ["M6", 122.984, 109.593], ["M6", 122.984, 114.993], ["M6", 122.984, 120.393], ["M6", 122.984, 125.793],
  ["M6", 122.984, 131.193], ["M6", 122.984, 136.593], ["M6", 128.384, 1.593], ["M6", 128.384, 6.993],
  ["M6", 128.384, 12.393], ["M6", 128.384, 17.793], ["M6", 128.384, 23.193], ["M6", 128.384, 28.593],
  ["M6", 128.384, 33.993], ["M6", 128.384, 39.393], ["M6", 128.384, 44.793], ["M6", 128.384, 50.193],
  ["M6", 128.384, 55.593], ["M6", 128.384, 60.993], ["M6", 128.384, 66.393], ["M6", 128.384, 71.793],
  ["M6", 128.384, 77.193], ["M6", 128.384, 82.593], ["M6", 128.384, 87.993], ["M6", 128.384, 93.393],
  ["M6", 128.384, 98.793], ["M6", 128.384, 104.193], ["M6", 128.384, 109.593], ["M6", 128.384, 114.993],
  ["M6", 128.384, 120.393], ["M6", 128.384, 125.793], ["M6", 128.384, 131.193], ["M6", 128.384, 136.593],
  ["M6", 133.784, 1.593], ["M6", 133.784, 6.993], ["M6", 133.784, 12.393], ["M6", 133.784, 17.793],
  ["M6", 133.784, 23.193], ["M6", 133.784, 28.593], ["M6", 133.784, 33.993], ["M6", 133.784, 39.393],
  ["M6", 133.784, 44.793], ["M6", 133.784, 50.193], ["M6", 133.784, 55.593], ["M6", 133.784, 60.993],
  ["M6", 133.784, 66.393], ["M6", 133.784, 71.793], ["M6", 133.784, 77.193], ["M6", 133.784, 82.593],
  ["M6", 133.784, 87.993], ["M6", 133.784, 93.393], ["M6", 133.784, 98.793], ["M6", 133.784, 104.193],
  ["M6", 133.784, 109.593], ["M6", 133.784, 114.993], ["M6", 133.784, 120.393], ["M6", 133.784, 125.793],
  ["M6", 133.784, 131.193], ["M6", 133.784, 136.593], ["M6", 139.184, 1.593], ["M6", 139.184, 6.993],
  ["M6", 139.184, 12.393], ["M6", 139.184, 17.793], ["M6", 139.184, 23.193], ["M6", 139.184, 28.593],
  ["M6", 139.184, 33.993], ["M6", 139.184, 39.393], ["M6", 139.184, 44.793], ["M6", 139.184, 50.193],
  ["M6", 139.184, 55.593], ["M6", 139.184, 60.993], ["M6", 139.184, 66.393], ["M6", 139.184, 71.793],
  ["M6", 139.184, 77.193], ["M6", 139.184, 82.593], ["M6", 139.184, 87.993], ["M6", 139.184, 93.393],
  ["M6", 139.184, 98.793], ["M6", 139.184, 104.193], ["M6", 139.184, 109.593], ["M6", 139.184, 114.993],
  ["M6", 139.184, 120.393], ["M6", 139.184, 125.793], ["M6", 139.184, 131.193], ["M6", 139.184, 136.593],
  ["M6", 144.584, 1.593], ["M6", 144.584, 6.993], ["M6", 144.584, 12.393], ["M6", 144.584, 17.793],
  ["M6", 144.584, 23.193], ["M6", 144.584, 28.593], ["M6", 144.584, 33.993], ["M6", 144.584, 39.393],
  ["M6", 144.584, 44.793], ["M6", 144.584, 50.193], ["M6", 144.584, 55.593], ["M6", 144.584, 60.993],
  ["M6", 144.584, 66.393], ["M6", 144.584, 71.793], ["M6", 144.584, 77.193], ["M6", 144.584, 82.593],
  ["M6", 144.584, 87.993], ["M6", 144.584, 93.393], ["M6", 144.584, 98.793], ["M6", 144.584, 104.193],
  ["M6", 144.584, 109.593], ["M6", 144.584, 114.993], ["M6", 144.584, 120.393], ["M6", 144.584, 125.793],
  ["M6", 144.584, 131.193], ["M6", 144.584, 136.593], ["M6", 149.984, 1.593], ["M6", 149.984, 6.993],
  ["M6", 149.984, 12.393], ["M6", 149.984, 17.793], ["M6", 149.984, 23.193], ["M6", 149.984, 28.593],
  ["M6", 149.984, 33.993], ["M6", 149.984, 39.393], ["M6", 149.984, 44.793], ["M6", 149.984, 50.193],
  ["M6", 149.984, 55.593], ["M6", 149.984, 60.993], ["M6", 149.984, 66.393], ["M6", 149.984, 71.793],
  ["M6", 149.984, 77.193], ["M6", 149.984, 82.593], ["M6", 149.984, 87.993], ["M6", 149.984, 93.393],
  ["M6", 149.984, 98.793], ["M6", 149.984, 104.193], ["M6", 149.984, 109.593], ["M6", 149.984, 114.993],
  ["M6", 149.984, 120.393], ["M6", 149.984, 125.793], ["M6", 149.984, 131.193], ["M6", 149.984, 136.593],
  ["M6", 155.384, 1.593], ["M6", 155.384, 6.993], ["M6", 155.384, 12.393], ["M6", 155.384, 17.793],
  ["M6", 155.384, 23.193], ["M6", 155.384, 28.593], ["M6", 155.384, 33.993], ["M6", 155.384, 39.393],
  ["M6", 155.384, 44.793], ["M6", 155.384, 50.193], ["M6", 155.384, 55.593], ["M6", 155.384, 60.993],
  ["M6", 155.384, 66.393], ["M6", 155.384, 71.793], ["M6", 155.384, 77.193], ["M6", 155.384, 82.593],
  ["M6", 155.384, 87.993], ["M6", 155.384, 93.393], ["M6", 155.384, 98.793], ["M6", 155.384, 104.193],
  ["M6", 155.384, 109.593], ["M6", 155.384, 114.993], ["M6", 155.384, 120.393], ["M6", 155.384, 125.793],
  ["M6", 155.384, 131.193], ["M6", 155.384, 136.593], ["M6", 160.784, 1.593], ["M6", 160.784, 6.993],
  ["M6", 160.784, 12.393], ["M6", 160.784, 17.793], ["M6", 160.784, 23.193], ["M6", 160.784, 28.593],
  ["M6", 160.784, 33.993], ["M6", 160.784, 39.393], ["M6", 160.784, 44.793], ["M6", 160.784, 50.193],
  ["M6", 160.784, 55.593], ["M6", 160.784, 60.993], ["M6", 160.784, 66.393], ["M6", 160.784, 71.793],
  ["M6", 160.784, 77.193], ["M6", 160.784, 82.593], ["M6", 160.784, 87.993], ["M6", 160.784, 93.393],
  ["M6", 160.784, 98.793], ["M6", 160.784, 104.193], ["M6", 160.784, 109.593], ["M6", 160.784, 114.993],
  ["M6", 160.784, 120.393], ["M6", 160.784, 125.793], ["M6", 160.784, 131.193], ["M6", 160.784, 136.593],
  ["M6", 166.184, 1.593], ["M6", 166.184, 6.993], ["M6", 166.184, 12.393], ["M6", 166.184, 17.793],
  ["M6", 166.184, 23.193], ["M6", 166.184, 28.593], ["M6", 166.184, 33.993], ["M6", 166.184, 39.393],
  ["M6", 166.184, 44.793], ["M6", 166.184, 50.193], ["M6", 166.184, 55.593], ["M6", 166.184, 60.993],
  ["M6", 166.184, 66.393], ["M6", 166.184, 71.793], ["M6", 166.184, 77.193], ["M6", 166.184, 82.593],
  ["M6", 166.184, 87.993], ["M6", 166.184, 93.393], ["M6", 166.184, 98.793], ["M6", 166.184, 104.193],
  ["M6", 166.184, 109.593], ["M6", 166.184, 114.993], ["M6", 166.184, 120.393], ["M6", 166.184, 125.793],
  ["M6", 166.184, 131.193], ["M6", 166.184, 136.593],
]
