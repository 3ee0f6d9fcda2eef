# Feed points at the bump pads, written by flow/floorplan.tcl from the power grid.
# signoff/power_sources.toml is a copy of this file, renewed by make sources.
[power]
sources.VDD = [
    ["M9", 23.080, 17.000],
    ["M9", 23.080, 19.000],
    ["M9", 23.080, 21.000],
    ["M9", 23.080, 23.000],
    ["M9", 23.080, 25.000],
    ["M9", 23.080, 27.000],
    ["M9", 23.080, 29.000],
    ["M9", 23.080, 31.000],
    ["M9", 23.080, 33.000],
    ["M9", 31.080, 17.000],
    ["M9", 31.080, 19.000],
    ["M9", 31.080, 21.000],
    ["M9", 31.080, 23.000],
    ["M9", 31.080, 25.000],
    ["M9", 31.080, 27.000],
    ["M9", 31.080, 29.000],
    ["M9", 31.080, 31.000],
    ["M9", 31.080, 33.000],
    ["M9", 23.080, 67.000],
    ["M9", 23.080, 69.000],
    ["M9", 23.080, 71.000],
    ["M9", 23.080, 73.000],
    ["M9", 23.080, 75.000],
    ["M9", 23.080, 77.000],
    ["M9", 23.080, 79.000],
    ["M9", 23.080, 81.000],
    ["M9", 23.080, 83.000],
    ["M9", 31.080, 67.000],
    ["M9", 31.080, 69.000],
    ["M9", 31.080, 71.000],
    ["M9", 31.080, 73.000],
    ["M9", 31.080, 75.000],
    ["M9", 31.080, 77.000],
    ["M9", 31.080, 79.000],
    ["M9", 31.080, 81.000],
    ["M9", 31.080, 83.000],
    ["M9", 23.080, 117.000],
    ["M9", 23.080, 119.000],
    ["M9", 23.080, 121.000],
    ["M9", 23.080, 123.000],
    ["M9", 23.080, 125.000],
    ["M9", 23.080, 127.000],
    ["M9", 23.080, 129.000],
    ["M9", 23.080, 131.000],
    ["M9", 23.080, 133.000],
    ["M9", 31.080, 117.000],
    ["M9", 31.080, 119.000],
    ["M9", 31.080, 121.000],
    ["M9", 31.080, 123.000],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 127.000],
    ["M9", 31.080, 129.000],
    ["M9", 31.080, 131.000],
    ["M9", 31.080, 133.000],
    ["M9", 71.080, 17.000],
    ["M9", 71.080, 19.000],
    ["M9", 71.080, 21.000],
    ["M9", 71.080, 23.000],
    ["M9", 71.080, 25.000],
    ["M9", 71.080, 27.000],
    ["M9", 71.080, 29.000],
    ["M9", 71.080, 31.000],
    ["M9", 71.080, 33.000],
    ["M9", 79.080, 17.000],
    ["M9", 79.080, 19.000],
    ["M9", 79.080, 21.000],
    ["M9", 79.080, 23.000],
    ["M9", 79.080, 25.000],
    ["M9", 79.080, 27.000],
    ["M9", 79.080, 29.000],
    ["M9", 79.080, 31.000],
    ["M9", 79.080, 33.000],
    ["M9", 71.080, 67.000],
    ["M9", 71.080, 69.000],
    ["M9", 71.080, 71.000],
    ["M9", 71.080, 73.000],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 77.000],
    ["M9", 71.080, 79.000],
    ["M9", 71.080, 81.000],
    ["M9", 71.080, 83.000],
    ["M9", 79.080, 67.000],
    ["M9", 79.080, 69.000],
    ["M9", 79.080, 71.000],
    ["M9", 79.080, 73.000],
    ["M9", 79.080, 75.000],
    ["M9", 79.080, 77.000],
    ["M9", 79.080, 79.000],
    ["M9", 79.080, 81.000],
    ["M9", 79.080, 83.000],
    ["M9", 71.080, 117.000],
    ["M9", 71.080, 119.000],
    ["M9", 71.080, 121.000],
    ["M9", 71.080, 123.000],
    ["M9", 71.080, 125.000],
    ["M9", 71.080, 127.000],
    ["M9", 71.080, 129.000],
    ["M9", 71.080, 131.000],
    ["M9", 71.080, 133.000],
    ["M9", 79.080, 117.000],
    ["M9", 79.080, 119.000],
    ["M9", 79.080, 121.000],
    ["M9", 79.080, 123.000],
    ["M9", 79.080, 125.000],
    ["M9", 79.080, 127.000],
    ["M9", 79.080, 129.000],
    ["M9", 79.080, 131.000],
    ["M9", 79.080, 133.000],
    ["M9", 119.080, 17.000],
    ["M9", 119.080, 19.000],
    ["M9", 119.080, 21.000],
    ["M9", 119.080, 23.000],
    ["M9", 119.080, 25.000],
    ["M9", 119.080, 27.000],
    ["M9", 119.080, 29.000],
    ["M9", 119.080, 31.000],
    ["M9", 119.080, 33.000],
    ["M9", 127.080, 17.000],
    ["M9", 127.080, 19.000],
    ["M9", 127.080, 21.000],
    ["M9", 127.080, 23.000],
    ["M9", 127.080, 25.000],
    ["M9", 127.080, 27.000],
    ["M9", 127.080, 29.000],
    ["M9", 127.080, 31.000],
    ["M9", 127.080, 33.000],
    ["M9", 119.080, 67.000],
    ["M9", 119.080, 69.000],
    ["M9", 119.080, 71.000],
    ["M9", 119.080, 73.000],
    ["M9", 119.080, 75.000],
    ["M9", 119.080, 77.000],
    ["M9", 119.080, 79.000],
    ["M9", 119.080, 81.000],
    ["M9", 119.080, 83.000],
    ["M9", 127.080, 67.000],
    ["M9", 127.080, 69.000],
    ["M9", 127.080, 71.000],
    ["M9", 127.080, 73.000],
    ["M9", 127.080, 75.000],
    ["M9", 127.080, 77.000],
    ["M9", 127.080, 79.000],
    ["M9", 127.080, 81.000],
    ["M9", 127.080, 83.000],
    ["M9", 119.080, 117.000],
    ["M9", 119.080, 119.000],
    ["M9", 119.080, 121.000],
    ["M9", 119.080, 123.000],
    ["M9", 119.080, 125.000],
    ["M9", 119.080, 127.000],
    ["M9", 119.080, 129.000],
    ["M9", 119.080, 131.000],
    ["M9", 119.080, 133.000],
    ["M9", 127.080, 117.000],
    ["M9", 127.080, 119.000],
    ["M9", 127.080, 121.000],
    ["M9", 127.080, 123.000],
    ["M9", 127.080, 125.000],
    ["M9", 127.080, 127.000],
    ["M9", 127.080, 129.000],
    ["M9", 127.080, 131.000],
    ["M9", 127.080, 133.000],
    ["M9", 167.080, 17.000],
    ["M9", 167.080, 19.000],
    ["M9", 167.080, 21.000],
    ["M9", 167.080, 23.000],
    ["M9", 167.080, 25.000],
    ["M9", 167.080, 27.000],
    ["M9", 167.080, 29.000],
    ["M9", 167.080, 31.000],
    ["M9", 167.080, 33.000],
    ["M9", 175.080, 17.000],
    ["M9", 175.080, 19.000],
    ["M9", 175.080, 21.000],
    ["M9", 175.080, 23.000],
    ["M9", 175.080, 25.000],
    ["M9", 175.080, 27.000],
    ["M9", 175.080, 29.000],
    ["M9", 175.080, 31.000],
    ["M9", 175.080, 33.000],
    ["M9", 167.080, 67.000],
    ["M9", 167.080, 69.000],
    ["M9", 167.080, 71.000],
    ["M9", 167.080, 73.000],
    ["M9", 167.080, 75.000],
    ["M9", 167.080, 77.000],
    ["M9", 167.080, 79.000],
    ["M9", 167.080, 81.000],
    ["M9", 167.080, 83.000],
    ["M9", 175.080, 67.000],
    ["M9", 175.080, 69.000],
    ["M9", 175.080, 71.000],
    ["M9", 175.080, 73.000],
    ["M9", 175.080, 75.000],
    ["M9", 175.080, 77.000],
    ["M9", 175.080, 79.000],
    ["M9", 175.080, 81.000],
    ["M9", 175.080, 83.000],
    ["M9", 167.080, 117.000],
    ["M9", 167.080, 119.000],
    ["M9", 167.080, 121.000],
    ["M9", 167.080, 123.000],
    ["M9", 167.080, 125.000],
    ["M9", 167.080, 127.000],
    ["M9", 167.080, 129.000],
    ["M9", 167.080, 131.000],
    ["M9", 167.080, 133.000],
    ["M9", 175.080, 117.000],
    ["M9", 175.080, 119.000],
    ["M9", 175.080, 121.000],
    ["M9", 175.080, 123.000],
    ["M9", 175.080, 125.000],
    ["M9", 175.080, 127.000],
    ["M9", 175.080, 129.000],
    ["M9", 175.080, 131.000],
    ["M9", 175.080, 133.000],
]
sources.VSS = [
    ["M9", 3.080, 2.000],
    ["M9", 3.080, 4.000],
    ["M9", 3.080, 6.000],
    ["M9", 3.080, 8.000],
    ["M9", 3.080, 42.000],
    ["M9", 3.080, 44.000],
    ["M9", 3.080, 46.000],
    ["M9", 3.080, 48.000],
    ["M9", 3.080, 50.000],
    ["M9", 3.080, 52.000],
    ["M9", 3.080, 54.000],
    ["M9", 3.080, 56.000],
    ["M9", 3.080, 58.000],
    ["M9", 3.080, 92.000],
    ["M9", 3.080, 94.000],
    ["M9", 3.080, 96.000],
    ["M9", 3.080, 98.000],
    ["M9", 3.080, 100.000],
    ["M9", 3.080, 102.000],
    ["M9", 3.080, 104.000],
    ["M9", 3.080, 106.000],
    ["M9", 3.080, 108.000],
    ["M9", 43.080, 2.000],
    ["M9", 43.080, 4.000],
    ["M9", 43.080, 6.000],
    ["M9", 43.080, 8.000],
    ["M9", 51.080, 2.000],
    ["M9", 51.080, 4.000],
    ["M9", 51.080, 6.000],
    ["M9", 51.080, 8.000],
    ["M9", 43.080, 42.000],
    ["M9", 43.080, 44.000],
    ["M9", 43.080, 46.000],
    ["M9", 43.080, 48.000],
    ["M9", 43.080, 50.000],
    ["M9", 43.080, 52.000],
    ["M9", 43.080, 54.000],
    ["M9", 43.080, 56.000],
    ["M9", 43.080, 58.000],
    ["M9", 51.080, 42.000],
    ["M9", 51.080, 44.000],
    ["M9", 51.080, 46.000],
    ["M9", 51.080, 48.000],
    ["M9", 51.080, 50.000],
    ["M9", 51.080, 52.000],
    ["M9", 51.080, 54.000],
    ["M9", 51.080, 56.000],
    ["M9", 51.080, 58.000],
    ["M9", 43.080, 92.000],
    ["M9", 43.080, 94.000],
    ["M9", 43.080, 96.000],
    ["M9", 43.080, 98.000],
    ["M9", 43.080, 100.000],
    ["M9", 43.080, 102.000],
    ["M9", 43.080, 104.000],
    ["M9", 43.080, 106.000],
    ["M9", 43.080, 108.000],
    ["M9", 51.080, 92.000],
    ["M9", 51.080, 94.000],
    ["M9", 51.080, 96.000],
    ["M9", 51.080, 98.000],
    ["M9", 51.080, 100.000],
    ["M9", 51.080, 102.000],
    ["M9", 51.080, 104.000],
    ["M9", 51.080, 106.000],
    ["M9", 51.080, 108.000],
    ["M9", 107.080, 2.000],
    ["M9", 107.080, 4.000],
    ["M9", 107.080, 6.000],
    ["M9", 107.080, 8.000],
    ["M9", 99.080, 2.000],
    ["M9", 99.080, 4.000],
    ["M9", 99.080, 6.000],
    ["M9", 99.080, 8.000],
    ["M9", 107.080, 42.000],
    ["M9", 107.080, 44.000],
    ["M9", 107.080, 46.000],
    ["M9", 107.080, 48.000],
    ["M9", 107.080, 50.000],
    ["M9", 107.080, 52.000],
    ["M9", 107.080, 54.000],
    ["M9", 107.080, 56.000],
    ["M9", 107.080, 58.000],
    ["M9", 99.080, 42.000],
    ["M9", 99.080, 44.000],
    ["M9", 99.080, 46.000],
    ["M9", 99.080, 48.000],
    ["M9", 99.080, 50.000],
    ["M9", 99.080, 52.000],
    ["M9", 99.080, 54.000],
    ["M9", 99.080, 56.000],
    ["M9", 99.080, 58.000],
    ["M9", 107.080, 92.000],
    ["M9", 107.080, 94.000],
    ["M9", 107.080, 96.000],
    ["M9", 107.080, 98.000],
    ["M9", 107.080, 100.000],
    ["M9", 107.080, 102.000],
    ["M9", 107.080, 104.000],
    ["M9", 107.080, 106.000],
    ["M9", 107.080, 108.000],
    ["M9", 99.080, 92.000],
    ["M9", 99.080, 94.000],
    ["M9", 99.080, 96.000],
    ["M9", 99.080, 98.000],
    ["M9", 99.080, 100.000],
    ["M9", 99.080, 102.000],
    ["M9", 99.080, 104.000],
    ["M9", 99.080, 106.000],
    ["M9", 99.080, 108.000],
    ["M9", 147.080, 2.000],
    ["M9", 147.080, 4.000],
    ["M9", 147.080, 6.000],
    ["M9", 147.080, 8.000],
    ["M9", 155.080, 2.000],
    ["M9", 155.080, 4.000],
    ["M9", 155.080, 6.000],
    ["M9", 155.080, 8.000],
    ["M9", 147.080, 42.000],
    ["M9", 147.080, 44.000],
    ["M9", 147.080, 46.000],
    ["M9", 147.080, 48.000],
    ["M9", 147.080, 50.000],
    ["M9", 147.080, 52.000],
    ["M9", 147.080, 54.000],
    ["M9", 147.080, 56.000],
    ["M9", 147.080, 58.000],
    ["M9", 155.080, 42.000],
    ["M9", 155.080, 44.000],
    ["M9", 155.080, 46.000],
    ["M9", 155.080, 48.000],
    ["M9", 155.080, 50.000],
    ["M9", 155.080, 52.000],
    ["M9", 155.080, 54.000],
    ["M9", 155.080, 56.000],
    ["M9", 155.080, 58.000],
    ["M9", 147.080, 92.000],
    ["M9", 147.080, 94.000],
    ["M9", 147.080, 96.000],
    ["M9", 147.080, 98.000],
    ["M9", 147.080, 100.000],
    ["M9", 147.080, 102.000],
    ["M9", 147.080, 104.000],
    ["M9", 147.080, 106.000],
    ["M9", 147.080, 108.000],
    ["M9", 155.080, 92.000],
    ["M9", 155.080, 94.000],
    ["M9", 155.080, 96.000],
    ["M9", 155.080, 98.000],
    ["M9", 155.080, 100.000],
    ["M9", 155.080, 102.000],
    ["M9", 155.080, 104.000],
    ["M9", 155.080, 106.000],
    ["M9", 155.080, 108.000],
    ["M9", 195.080, 2.000],
    ["M9", 195.080, 4.000],
    ["M9", 195.080, 6.000],
    ["M9", 195.080, 8.000],
    ["M9", 203.080, 2.000],
    ["M9", 203.080, 4.000],
    ["M9", 203.080, 6.000],
    ["M9", 203.080, 8.000],
    ["M9", 195.080, 42.000],
    ["M9", 195.080, 44.000],
    ["M9", 195.080, 46.000],
    ["M9", 195.080, 48.000],
    ["M9", 195.080, 50.000],
    ["M9", 195.080, 52.000],
    ["M9", 195.080, 54.000],
    ["M9", 195.080, 56.000],
    ["M9", 195.080, 58.000],
    ["M9", 203.080, 42.000],
    ["M9", 203.080, 44.000],
    ["M9", 203.080, 46.000],
    ["M9", 203.080, 48.000],
    ["M9", 203.080, 50.000],
    ["M9", 203.080, 52.000],
    ["M9", 203.080, 54.000],
    ["M9", 203.080, 56.000],
    ["M9", 203.080, 58.000],
    ["M9", 195.080, 92.000],
    ["M9", 195.080, 94.000],
    ["M9", 195.080, 96.000],
    ["M9", 195.080, 98.000],
    ["M9", 195.080, 100.000],
    ["M9", 195.080, 102.000],
    ["M9", 195.080, 104.000],
    ["M9", 195.080, 106.000],
    ["M9", 195.080, 108.000],
    ["M9", 203.080, 92.000],
    ["M9", 203.080, 94.000],
    ["M9", 203.080, 96.000],
    ["M9", 203.080, 98.000],
    ["M9", 203.080, 100.000],
    ["M9", 203.080, 102.000],
    ["M9", 203.080, 104.000],
    ["M9", 203.080, 106.000],
    ["M9", 203.080, 108.000],
]
