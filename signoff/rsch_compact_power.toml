# Feed points at the bump pads, written by flow/floorplan.tcl from the power grid.
# signoff/rsch_compact_power.toml is a copy of this file, renewed by make sources.
[power]
sources.VDD = [
    ["M9", 23.080, 27.000],
    ["M9", 23.080, 29.000],
    ["M9", 23.080, 31.000],
    ["M9", 23.080, 33.000],
    ["M9", 23.080, 35.000],
    ["M9", 23.080, 37.000],
    ["M9", 23.080, 39.000],
    ["M9", 23.080, 41.000],
    ["M9", 23.080, 43.000],
    ["M9", 31.080, 27.000],
    ["M9", 31.080, 29.000],
    ["M9", 31.080, 31.000],
    ["M9", 31.080, 33.000],
    ["M9", 31.080, 35.000],
    ["M9", 31.080, 37.000],
    ["M9", 31.080, 39.000],
    ["M9", 31.080, 41.000],
    ["M9", 31.080, 43.000],
    ["M9", 23.080, 77.000],
    ["M9", 23.080, 79.000],
    ["M9", 23.080, 81.000],
    ["M9", 23.080, 83.000],
    ["M9", 23.080, 85.000],
    ["M9", 23.080, 87.000],
    ["M9", 23.080, 89.000],
    ["M9", 23.080, 91.000],
    ["M9", 23.080, 93.000],
    ["M9", 31.080, 77.000],
    ["M9", 31.080, 79.000],
    ["M9", 31.080, 81.000],
    ["M9", 31.080, 83.000],
    ["M9", 31.080, 85.000],
    ["M9", 31.080, 87.000],
    ["M9", 31.080, 89.000],
    ["M9", 31.080, 91.000],
    ["M9", 31.080, 93.000],
    ["M9", 71.080, 27.000],
    ["M9", 71.080, 29.000],
    ["M9", 71.080, 31.000],
    ["M9", 71.080, 33.000],
    ["M9", 71.080, 35.000],
    ["M9", 71.080, 37.000],
    ["M9", 71.080, 39.000],
    ["M9", 71.080, 41.000],
    ["M9", 71.080, 43.000],
    ["M9", 79.080, 27.000],
    ["M9", 79.080, 29.000],
    ["M9", 79.080, 31.000],
    ["M9", 79.080, 33.000],
    ["M9", 79.080, 35.000],
    ["M9", 79.080, 37.000],
    ["M9", 79.080, 39.000],
    ["M9", 79.080, 41.000],
    ["M9", 79.080, 43.000],
    ["M9", 71.080, 77.000],
    ["M9", 71.080, 79.000],
    ["M9", 71.080, 81.000],
    ["M9", 71.080, 83.000],
    ["M9", 71.080, 85.000],
    ["M9", 71.080, 87.000],
    ["M9", 71.080, 89.000],
    ["M9", 71.080, 91.000],
    ["M9", 71.080, 93.000],
    ["M9", 79.080, 77.000],
    ["M9", 79.080, 79.000],
    ["M9", 79.080, 81.000],
    ["M9", 79.080, 83.000],
    ["M9", 79.080, 85.000],
    ["M9", 79.080, 87.000],
    ["M9", 79.080, 89.000],
    ["M9", 79.080, 91.000],
    ["M9", 79.080, 93.000],
    ["M9", 119.080, 27.000],
    ["M9", 119.080, 29.000],
    ["M9", 119.080, 31.000],
    ["M9", 119.080, 33.000],
    ["M9", 119.080, 35.000],
    ["M9", 119.080, 37.000],
    ["M9", 119.080, 39.000],
    ["M9", 119.080, 41.000],
    ["M9", 119.080, 43.000],
    ["M9", 127.080, 27.000],
    ["M9", 127.080, 29.000],
    ["M9", 127.080, 31.000],
    ["M9", 127.080, 33.000],
    ["M9", 127.080, 35.000],
    ["M9", 127.080, 37.000],
    ["M9", 127.080, 39.000],
    ["M9", 127.080, 41.000],
    ["M9", 127.080, 43.000],
    ["M9", 119.080, 77.000],
    ["M9", 119.080, 79.000],
    ["M9", 119.080, 81.000],
    ["M9", 119.080, 83.000],
    ["M9", 119.080, 85.000],
    ["M9", 119.080, 87.000],
    ["M9", 119.080, 89.000],
    ["M9", 119.080, 91.000],
    ["M9", 119.080, 93.000],
    ["M9", 127.080, 77.000],
    ["M9", 127.080, 79.000],
    ["M9", 127.080, 81.000],
    ["M9", 127.080, 83.000],
    ["M9", 127.080, 85.000],
    ["M9", 127.080, 87.000],
    ["M9", 127.080, 89.000],
    ["M9", 127.080, 91.000],
    ["M9", 127.080, 93.000],
    ["M9", 167.080, 27.000],
    ["M9", 167.080, 29.000],
    ["M9", 167.080, 31.000],
    ["M9", 167.080, 33.000],
    ["M9", 167.080, 35.000],
    ["M9", 167.080, 37.000],
    ["M9", 167.080, 39.000],
    ["M9", 167.080, 41.000],
    ["M9", 167.080, 43.000],
    ["M9", 175.080, 27.000],
    ["M9", 175.080, 29.000],
    ["M9", 175.080, 31.000],
    ["M9", 175.080, 33.000],
    ["M9", 175.080, 35.000],
    ["M9", 175.080, 37.000],
    ["M9", 175.080, 39.000],
    ["M9", 175.080, 41.000],
    ["M9", 175.080, 43.000],
    ["M9", 167.080, 77.000],
    ["M9", 167.080, 79.000],
    ["M9", 167.080, 81.000],
    ["M9", 167.080, 83.000],
    ["M9", 167.080, 85.000],
    ["M9", 167.080, 87.000],
    ["M9", 167.080, 89.000],
    ["M9", 167.080, 91.000],
    ["M9", 167.080, 93.000],
    ["M9", 175.080, 77.000],
    ["M9", 175.080, 79.000],
    ["M9", 175.080, 81.000],
    ["M9", 175.080, 83.000],
    ["M9", 175.080, 85.000],
    ["M9", 175.080, 87.000],
    ["M9", 175.080, 89.000],
    ["M9", 175.080, 91.000],
    ["M9", 175.080, 93.000],
]
sources.VSS = [
    ["M9", 3.080, 2.000],
    ["M9", 3.080, 4.000],
    ["M9", 3.080, 6.000],
    ["M9", 3.080, 8.000],
    ["M9", 3.080, 10.000],
    ["M9", 3.080, 12.000],
    ["M9", 3.080, 14.000],
    ["M9", 3.080, 16.000],
    ["M9", 3.080, 18.000],
    ["M9", 3.080, 52.000],
    ["M9", 3.080, 54.000],
    ["M9", 3.080, 56.000],
    ["M9", 3.080, 58.000],
    ["M9", 3.080, 60.000],
    ["M9", 3.080, 62.000],
    ["M9", 3.080, 64.000],
    ["M9", 3.080, 66.000],
    ["M9", 3.080, 68.000],
    ["M9", 3.080, 102.000],
    ["M9", 3.080, 104.000],
    ["M9", 3.080, 106.000],
    ["M9", 3.080, 108.000],
    ["M9", 3.080, 110.000],
    ["M9", 3.080, 112.000],
    ["M9", 3.080, 114.000],
    ["M9", 3.080, 116.000],
    ["M9", 3.080, 118.000],
    ["M9", 43.080, 2.000],
    ["M9", 43.080, 4.000],
    ["M9", 43.080, 6.000],
    ["M9", 43.080, 8.000],
    ["M9", 43.080, 10.000],
    ["M9", 43.080, 12.000],
    ["M9", 43.080, 14.000],
    ["M9", 43.080, 16.000],
    ["M9", 43.080, 18.000],
    ["M9", 51.080, 2.000],
    ["M9", 51.080, 4.000],
    ["M9", 51.080, 6.000],
    ["M9", 51.080, 8.000],
    ["M9", 51.080, 10.000],
    ["M9", 51.080, 12.000],
    ["M9", 51.080, 14.000],
    ["M9", 51.080, 16.000],
    ["M9", 51.080, 18.000],
    ["M9", 43.080, 52.000],
    ["M9", 43.080, 54.000],
    ["M9", 43.080, 56.000],
    ["M9", 43.080, 58.000],
    ["M9", 43.080, 60.000],
    ["M9", 43.080, 62.000],
    ["M9", 43.080, 64.000],
    ["M9", 43.080, 66.000],
    ["M9", 43.080, 68.000],
    ["M9", 51.080, 52.000],
    ["M9", 51.080, 54.000],
    ["M9", 51.080, 56.000],
    ["M9", 51.080, 58.000],
    ["M9", 51.080, 60.000],
    ["M9", 51.080, 62.000],
    ["M9", 51.080, 64.000],
    ["M9", 51.080, 66.000],
    ["M9", 51.080, 68.000],
    ["M9", 43.080, 102.000],
    ["M9", 43.080, 104.000],
    ["M9", 43.080, 106.000],
    ["M9", 43.080, 108.000],
    ["M9", 43.080, 110.000],
    ["M9", 43.080, 112.000],
    ["M9", 43.080, 114.000],
    ["M9", 43.080, 116.000],
    ["M9", 43.080, 118.000],
    ["M9", 51.080, 102.000],
    ["M9", 51.080, 104.000],
    ["M9", 51.080, 106.000],
    ["M9", 51.080, 108.000],
    ["M9", 51.080, 110.000],
    ["M9", 51.080, 112.000],
    ["M9", 51.080, 114.000],
    ["M9", 51.080, 116.000],
    ["M9", 51.080, 118.000],
    ["M9", 107.080, 2.000],
    ["M9", 107.080, 4.000],
    ["M9", 107.080, 6.000],
    ["M9", 107.080, 8.000],
    ["M9", 107.080, 10.000],
    ["M9", 107.080, 12.000],
    ["M9", 107.080, 14.000],
    ["M9", 107.080, 16.000],
    ["M9", 107.080, 18.000],
    ["M9", 99.080, 2.000],
    ["M9", 99.080, 4.000],
    ["M9", 99.080, 6.000],
    ["M9", 99.080, 8.000],
    ["M9", 99.080, 10.000],
    ["M9", 99.080, 12.000],
    ["M9", 99.080, 14.000],
    ["M9", 99.080, 16.000],
    ["M9", 99.080, 18.000],
    ["M9", 107.080, 52.000],
    ["M9", 107.080, 54.000],
    ["M9", 107.080, 56.000],
    ["M9", 107.080, 58.000],
    ["M9", 107.080, 60.000],
    ["M9", 107.080, 62.000],
    ["M9", 107.080, 64.000],
    ["M9", 107.080, 66.000],
    ["M9", 107.080, 68.000],
    ["M9", 99.080, 52.000],
    ["M9", 99.080, 54.000],
    ["M9", 99.080, 56.000],
    ["M9", 99.080, 58.000],
    ["M9", 99.080, 60.000],
    ["M9", 99.080, 62.000],
    ["M9", 99.080, 64.000],
    ["M9", 99.080, 66.000],
    ["M9", 99.080, 68.000],
    ["M9", 107.080, 102.000],
    ["M9", 107.080, 104.000],
    ["M9", 107.080, 106.000],
    ["M9", 107.080, 108.000],
    ["M9", 107.080, 110.000],
    ["M9", 107.080, 112.000],
    ["M9", 107.080, 114.000],
    ["M9", 107.080, 116.000],
    ["M9", 107.080, 118.000],
    ["M9", 99.080, 102.000],
    ["M9", 99.080, 104.000],
    ["M9", 99.080, 106.000],
    ["M9", 99.080, 108.000],
    ["M9", 99.080, 110.000],
    ["M9", 99.080, 112.000],
    ["M9", 99.080, 114.000],
    ["M9", 99.080, 116.000],
    ["M9", 99.080, 118.000],
    ["M9", 147.080, 2.000],
    ["M9", 147.080, 4.000],
    ["M9", 147.080, 6.000],
    ["M9", 147.080, 8.000],
    ["M9", 147.080, 10.000],
    ["M9", 147.080, 12.000],
    ["M9", 147.080, 14.000],
    ["M9", 147.080, 16.000],
    ["M9", 147.080, 18.000],
    ["M9", 155.080, 2.000],
    ["M9", 155.080, 4.000],
    ["M9", 155.080, 6.000],
    ["M9", 155.080, 8.000],
    ["M9", 155.080, 10.000],
    ["M9", 155.080, 12.000],
    ["M9", 155.080, 14.000],
    ["M9", 155.080, 16.000],
    ["M9", 155.080, 18.000],
    ["M9", 147.080, 52.000],
    ["M9", 147.080, 54.000],
    ["M9", 147.080, 56.000],
    ["M9", 147.080, 58.000],
    ["M9", 147.080, 60.000],
    ["M9", 147.080, 62.000],
    ["M9", 147.080, 64.000],
    ["M9", 147.080, 66.000],
    ["M9", 147.080, 68.000],
    ["M9", 155.080, 52.000],
    ["M9", 155.080, 54.000],
    ["M9", 155.080, 56.000],
    ["M9", 155.080, 58.000],
    ["M9", 155.080, 60.000],
    ["M9", 155.080, 62.000],
    ["M9", 155.080, 64.000],
    ["M9", 155.080, 66.000],
    ["M9", 155.080, 68.000],
    ["M9", 147.080, 102.000],
    ["M9", 147.080, 104.000],
    ["M9", 147.080, 106.000],
    ["M9", 147.080, 108.000],
    ["M9", 147.080, 110.000],
    ["M9", 147.080, 112.000],
    ["M9", 147.080, 114.000],
    ["M9", 147.080, 116.000],
    ["M9", 147.080, 118.000],
    ["M9", 155.080, 102.000],
    ["M9", 155.080, 104.000],
    ["M9", 155.080, 106.000],
    ["M9", 155.080, 108.000],
    ["M9", 155.080, 110.000],
    ["M9", 155.080, 112.000],
    ["M9", 155.080, 114.000],
    ["M9", 155.080, 116.000],
    ["M9", 155.080, 118.000],
    ["M9", 195.080, 2.000],
    ["M9", 195.080, 4.000],
    ["M9", 195.080, 6.000],
    ["M9", 195.080, 8.000],
    ["M9", 195.080, 10.000],
    ["M9", 195.080, 12.000],
    ["M9", 195.080, 14.000],
    ["M9", 195.080, 16.000],
    ["M9", 195.080, 18.000],
    ["M9", 195.080, 52.000],
    ["M9", 195.080, 54.000],
    ["M9", 195.080, 56.000],
    ["M9", 195.080, 58.000],
    ["M9", 195.080, 60.000],
    ["M9", 195.080, 62.000],
    ["M9", 195.080, 64.000],
    ["M9", 195.080, 66.000],
    ["M9", 195.080, 68.000],
    ["M9", 195.080, 102.000],
    ["M9", 195.080, 104.000],
    ["M9", 195.080, 106.000],
    ["M9", 195.080, 108.000],
    ["M9", 195.080, 110.000],
    ["M9", 195.080, 112.000],
    ["M9", 195.080, 114.000],
    ["M9", 195.080, 116.000],
    ["M9", 195.080, 118.000],
]
