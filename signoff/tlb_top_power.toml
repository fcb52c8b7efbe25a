# Written by flow/power_sources.py (make power-sources): bump pads of 9 by 3 on a 40 um array
[power]
sources.VDD = [
    ["M9", 9.000, 17.475], ["M9", 9.000, 19.475], ["M9", 9.000, 21.475], ["M9", 9.000, 23.475],
    ["M9", 9.000, 25.475], ["M9", 9.000, 27.475], ["M9", 9.000, 29.475], ["M9", 9.000, 31.475],
    ["M9", 9.000, 33.475], ["M9", 9.000, 97.475], ["M9", 9.000, 99.475], ["M9", 9.000, 101.475],
    ["M9", 9.000, 103.475], ["M9", 9.000, 105.475], ["M9", 9.000, 107.475], ["M9", 9.000, 109.475],
    ["M9", 9.000, 111.475], ["M9", 9.000, 113.475], ["M9", 49.000, 57.475], ["M9", 49.000, 59.475],
    ["M9", 49.000, 61.475], ["M9", 49.000, 63.475], ["M9", 49.000, 65.475], ["M9", 49.000, 67.475],
    ["M9", 49.000, 69.475], ["M9", 49.000, 71.475], ["M9", 49.000, 73.475], ["M9", 89.000, 17.475],
    ["M9", 89.000, 19.475], ["M9", 89.000, 21.475], ["M9", 89.000, 23.475], ["M9", 89.000, 25.475],
    ["M9", 89.000, 27.475], ["M9", 89.000, 29.475], ["M9", 89.000, 31.475], ["M9", 89.000, 33.475],
    ["M9", 89.000, 97.475], ["M9", 89.000, 99.475], ["M9", 89.000, 101.475], ["M9", 89.000, 103.475],
    ["M9", 89.000, 105.475], ["M9", 89.000, 107.475], ["M9", 89.000, 109.475], ["M9", 89.000, 111.475],
    ["M9", 89.000, 113.475], ["M9", 129.000, 57.475], ["M9", 129.000, 59.475], ["M9", 129.000, 61.475],
    ["M9", 129.000, 63.475], ["M9", 129.000, 65.475], ["M9", 129.000, 67.475], ["M9", 129.000, 69.475],
    ["M9", 129.000, 71.475], ["M9", 129.000, 73.475], ["M9", 169.000, 17.475], ["M9", 169.000, 19.475],
    ["M9", 169.000, 21.475], ["M9", 169.000, 23.475], ["M9", 169.000, 25.475], ["M9", 169.000, 27.475],
    ["M9", 169.000, 29.475], ["M9", 169.000, 31.475], ["M9", 169.000, 33.475], ["M9", 169.000, 97.475],
    ["M9", 169.000, 99.475], ["M9", 169.000, 101.475], ["M9", 169.000, 103.475], ["M9", 169.000, 105.475],
    ["M9", 169.000, 107.475], ["M9", 169.000, 109.475], ["M9", 169.000, 111.475], ["M9", 169.000, 113.475],
    ["M9", 209.000, 57.475], ["M9", 209.000, 59.475], ["M9", 209.000, 61.475], ["M9", 209.000, 63.475],
    ["M9", 209.000, 65.475], ["M9", 209.000, 67.475], ["M9", 209.000, 69.475], ["M9", 209.000, 71.475],
    ["M9", 209.000, 73.475], ["M9", 249.000, 17.475], ["M9", 249.000, 19.475], ["M9", 249.000, 21.475],
    ["M9", 249.000, 23.475], ["M9", 249.000, 25.475], ["M9", 249.000, 27.475], ["M9", 249.000, 29.475],
    ["M9", 249.000, 31.475], ["M9", 249.000, 33.475], ["M9", 249.000, 97.475], ["M9", 249.000, 99.475],
    ["M9", 249.000, 101.475], ["M9", 249.000, 103.475], ["M9", 249.000, 105.475], ["M9", 249.000, 107.475],
    ["M9", 249.000, 109.475], ["M9", 249.000, 111.475], ["M9", 249.000, 113.475], ["M9", 289.000, 57.475],
    ["M9", 289.000, 59.475], ["M9", 289.000, 61.475], ["M9", 289.000, 63.475], ["M9", 289.000, 65.475],
    ["M9", 289.000, 67.475], ["M9", 289.000, 69.475], ["M9", 289.000, 71.475], ["M9", 289.000, 73.475],
    ["M9", 329.000, 17.475], ["M9", 329.000, 19.475], ["M9", 329.000, 21.475], ["M9", 329.000, 23.475],
    ["M9", 329.000, 25.475], ["M9", 329.000, 27.475], ["M9", 329.000, 29.475], ["M9", 329.000, 31.475],
    ["M9", 329.000, 33.475], ["M9", 329.000, 97.475], ["M9", 329.000, 99.475], ["M9", 329.000, 101.475],
    ["M9", 329.000, 103.475], ["M9", 329.000, 105.475], ["M9", 329.000, 107.475], ["M9", 329.000, 109.475],
    ["M9", 329.000, 111.475], ["M9", 329.000, 113.475],
]
sources.VSS = [
    ["M9", 24.000, 57.475], ["M9", 24.000, 59.475], ["M9", 24.000, 61.475], ["M9", 24.000, 63.475],
    ["M9", 24.000, 65.475], ["M9", 24.000, 67.475], ["M9", 24.000, 69.475], ["M9", 24.000, 71.475],
    ["M9", 24.000, 73.475], ["M9", 64.000, 17.475], ["M9", 64.000, 19.475], ["M9", 64.000, 21.475],
    ["M9", 64.000, 23.475], ["M9", 64.000, 25.475], ["M9", 64.000, 27.475], ["M9", 64.000, 29.475],
    ["M9", 64.000, 31.475], ["M9", 64.000, 33.475], ["M9", 64.000, 97.475], ["M9", 64.000, 99.475],
    ["M9", 64.000, 101.475], ["M9", 64.000, 103.475], ["M9", 64.000, 105.475], ["M9", 64.000, 107.475],
    ["M9", 64.000, 109.475], ["M9", 64.000, 111.475], ["M9", 64.000, 113.475], ["M9", 104.000, 57.475],
    ["M9", 104.000, 59.475], ["M9", 104.000, 61.475], ["M9", 104.000, 63.475], ["M9", 104.000, 65.475],
    ["M9", 104.000, 67.475], ["M9", 104.000, 69.475], ["M9", 104.000, 71.475], ["M9", 104.000, 73.475],
    ["M9", 144.000, 17.475], ["M9", 144.000, 19.475], ["M9", 144.000, 21.475], ["M9", 144.000, 23.475],
    ["M9", 144.000, 25.475], ["M9", 144.000, 27.475], ["M9", 144.000, 29.475], ["M9", 144.000, 31.475],
    ["M9", 144.000, 33.475], ["M9", 144.000, 97.475], ["M9", 144.000, 99.475], ["M9", 144.000, 101.475],
    ["M9", 144.000, 103.475], ["M9", 144.000, 105.475], ["M9", 144.000, 107.475], ["M9", 144.000, 109.475],
    ["M9", 144.000, 111.475], ["M9", 144.000, 113.475], ["M9", 184.000, 57.475], ["M9", 184.000, 59.475],
    ["M9", 184.000, 61.475], ["M9", 184.000, 63.475], ["M9", 184.000, 65.475], ["M9", 184.000, 67.475],
    ["M9", 184.000, 69.475], ["M9", 184.000, 71.475], ["M9", 184.000, 73.475], ["M9", 224.000, 17.475],
    ["M9", 224.000, 19.475], ["M9", 224.000, 21.475], ["M9", 224.000, 23.475], ["M9", 224.000, 25.475],
    ["M9", 224.000, 27.475], ["M9", 224.000, 29.475], ["M9", 224.000, 31.475], ["M9", 224.000, 33.475],
    ["M9", 224.000, 97.475], ["M9", 224.000, 99.475], ["M9", 224.000, 101.475], ["M9", 224.000, 103.475],
    ["M9", 224.000, 105.475], ["M9", 224.000, 107.475], ["M9", 224.000, 109.475], ["M9", 224.000, 111.475],
    ["M9", 224.000, 113.475], ["M9", 264.000, 57.475], ["M9", 264.000, 59.475], ["M9", 264.000, 61.475],
    ["M9", 264.000, 63.475], ["M9", 264.000, 65.475], ["M9", 264.000, 67.475], ["M9", 264.000, 69.475],
    ["M9", 264.000, 71.475], ["M9", 264.000, 73.475], ["M9", 304.000, 17.475], ["M9", 304.000, 19.475],
    ["M9", 304.000, 21.475], ["M9", 304.000, 23.475], ["M9", 304.000, 25.475], ["M9", 304.000, 27.475],
    ["M9", 304.000, 29.475], ["M9", 304.000, 31.475], ["M9", 304.000, 33.475], ["M9", 304.000, 97.475],
    ["M9", 304.000, 99.475], ["M9", 304.000, 101.475], ["M9", 304.000, 103.475], ["M9", 304.000, 105.475],
    ["M9", 304.000, 107.475], ["M9", 304.000, 109.475], ["M9", 304.000, 111.475], ["M9", 304.000, 113.475],
    ["M9", 344.000, 57.475], ["M9", 344.000, 59.475], ["M9", 344.000, 61.475], ["M9", 344.000, 63.475],
    ["M9", 344.000, 65.475], ["M9", 344.000, 67.475], ["M9", 344.000, 69.475], ["M9", 344.000, 71.475],
    ["M9", 344.000, 73.475],
]
