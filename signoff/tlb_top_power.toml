# Written by flow/power_sources.py (make power-sources): bump pads of 9 by 3 on a 40 um array
[power]
sources.VDD = [
    ["M9", 19.000, 17.475], ["M9", 19.000, 19.475], ["M9", 19.000, 21.475], ["M9", 19.000, 23.475],
    ["M9", 19.000, 25.475], ["M9", 19.000, 27.475], ["M9", 19.000, 29.475], ["M9", 19.000, 31.475],
    ["M9", 19.000, 33.475], ["M9", 19.000, 97.475], ["M9", 19.000, 99.475], ["M9", 19.000, 101.475],
    ["M9", 19.000, 103.475], ["M9", 19.000, 105.475], ["M9", 19.000, 107.475], ["M9", 19.000, 109.475],
    ["M9", 19.000, 111.475], ["M9", 19.000, 113.475], ["M9", 59.000, 57.475], ["M9", 59.000, 59.475],
    ["M9", 59.000, 61.475], ["M9", 59.000, 63.475], ["M9", 59.000, 65.475], ["M9", 59.000, 67.475],
    ["M9", 59.000, 69.475], ["M9", 59.000, 71.475], ["M9", 59.000, 73.475], ["M9", 99.000, 17.475],
    ["M9", 99.000, 19.475], ["M9", 99.000, 21.475], ["M9", 99.000, 23.475], ["M9", 99.000, 25.475],
    ["M9", 99.000, 27.475], ["M9", 99.000, 29.475], ["M9", 99.000, 31.475], ["M9", 99.000, 33.475],
    ["M9", 99.000, 97.475], ["M9", 99.000, 99.475], ["M9", 99.000, 101.475], ["M9", 99.000, 103.475],
    ["M9", 99.000, 105.475], ["M9", 99.000, 107.475], ["M9", 99.000, 109.475], ["M9", 99.000, 111.475],
    ["M9", 99.000, 113.475], ["M9", 139.000, 57.475], ["M9", 139.000, 59.475], ["M9", 139.000, 61.475],
    ["M9", 139.000, 63.475], ["M9", 139.000, 65.475], ["M9", 139.000, 67.475], ["M9", 139.000, 69.475],
    ["M9", 139.000, 71.475], ["M9", 139.000, 73.475], ["M9", 179.000, 17.475], ["M9", 179.000, 19.475],
    ["M9", 179.000, 21.475], ["M9", 179.000, 23.475], ["M9", 179.000, 25.475], ["M9", 179.000, 27.475],
    ["M9", 179.000, 29.475], ["M9", 179.000, 31.475], ["M9", 179.000, 33.475], ["M9", 179.000, 97.475],
    ["M9", 179.000, 99.475], ["M9", 179.000, 101.475], ["M9", 179.000, 103.475], ["M9", 179.000, 105.475],
    ["M9", 179.000, 107.475], ["M9", 179.000, 109.475], ["M9", 179.000, 111.475], ["M9", 179.000, 113.475],
    ["M9", 219.000, 57.475], ["M9", 219.000, 59.475], ["M9", 219.000, 61.475], ["M9", 219.000, 63.475],
    ["M9", 219.000, 65.475], ["M9", 219.000, 67.475], ["M9", 219.000, 69.475], ["M9", 219.000, 71.475],
    ["M9", 219.000, 73.475], ["M9", 259.000, 17.475], ["M9", 259.000, 19.475], ["M9", 259.000, 21.475],
    ["M9", 259.000, 23.475], ["M9", 259.000, 25.475], ["M9", 259.000, 27.475], ["M9", 259.000, 29.475],
    ["M9", 259.000, 31.475], ["M9", 259.000, 33.475], ["M9", 259.000, 97.475], ["M9", 259.000, 99.475],
    ["M9", 259.000, 101.475], ["M9", 259.000, 103.475], ["M9", 259.000, 105.475], ["M9", 259.000, 107.475],
    ["M9", 259.000, 109.475], ["M9", 259.000, 111.475], ["M9", 259.000, 113.475], ["M9", 299.000, 57.475],
    ["M9", 299.000, 59.475], ["M9", 299.000, 61.475], ["M9", 299.000, 63.475], ["M9", 299.000, 65.475],
    ["M9", 299.000, 67.475], ["M9", 299.000, 69.475], ["M9", 299.000, 71.475], ["M9", 299.000, 73.475],
    ["M9", 339.000, 17.475], ["M9", 339.000, 19.475], ["M9", 339.000, 21.475], ["M9", 339.000, 23.475],
    ["M9", 339.000, 25.475], ["M9", 339.000, 27.475], ["M9", 339.000, 29.475], ["M9", 339.000, 31.475],
    ["M9", 339.000, 33.475], ["M9", 339.000, 97.475], ["M9", 339.000, 99.475], ["M9", 339.000, 101.475],
    ["M9", 339.000, 103.475], ["M9", 339.000, 105.475], ["M9", 339.000, 107.475], ["M9", 339.000, 109.475],
    ["M9", 339.000, 111.475], ["M9", 339.000, 113.475],
]
sources.VSS = [
    ["M9", 14.000, 57.475], ["M9", 14.000, 59.475], ["M9", 14.000, 61.475], ["M9", 14.000, 63.475],
    ["M9", 14.000, 65.475], ["M9", 14.000, 67.475], ["M9", 14.000, 69.475], ["M9", 14.000, 71.475],
    ["M9", 14.000, 73.475], ["M9", 24.000, 57.475], ["M9", 24.000, 59.475], ["M9", 24.000, 61.475],
    ["M9", 24.000, 63.475], ["M9", 24.000, 65.475], ["M9", 24.000, 67.475], ["M9", 24.000, 69.475],
    ["M9", 24.000, 71.475], ["M9", 24.000, 73.475], ["M9", 54.000, 17.475], ["M9", 54.000, 19.475],
    ["M9", 54.000, 21.475], ["M9", 54.000, 23.475], ["M9", 54.000, 25.475], ["M9", 54.000, 27.475],
    ["M9", 54.000, 29.475], ["M9", 54.000, 31.475], ["M9", 54.000, 33.475], ["M9", 54.000, 97.475],
    ["M9", 54.000, 99.475], ["M9", 54.000, 101.475], ["M9", 54.000, 103.475], ["M9", 54.000, 105.475],
    ["M9", 54.000, 107.475], ["M9", 54.000, 109.475], ["M9", 54.000, 111.475], ["M9", 54.000, 113.475],
    ["M9", 64.000, 17.475], ["M9", 64.000, 19.475], ["M9", 64.000, 21.475], ["M9", 64.000, 23.475],
    ["M9", 64.000, 25.475], ["M9", 64.000, 27.475], ["M9", 64.000, 29.475], ["M9", 64.000, 31.475],
    ["M9", 64.000, 33.475], ["M9", 64.000, 97.475], ["M9", 64.000, 99.475], ["M9", 64.000, 101.475],
    ["M9", 64.000, 103.475], ["M9", 64.000, 105.475], ["M9", 64.000, 107.475], ["M9", 64.000, 109.475],
    ["M9", 64.000, 111.475], ["M9", 64.000, 113.475], ["M9", 94.000, 57.475], ["M9", 94.000, 59.475],
    ["M9", 94.000, 61.475], ["M9", 94.000, 63.475], ["M9", 94.000, 65.475], ["M9", 94.000, 67.475],
    ["M9", 94.000, 69.475], ["M9", 94.000, 71.475], ["M9", 94.000, 73.475], ["M9", 104.000, 57.475],
    ["M9", 104.000, 59.475], ["M9", 104.000, 61.475], ["M9", 104.000, 63.475], ["M9", 104.000, 65.475],
    ["M9", 104.000, 67.475], ["M9", 104.000, 69.475], ["M9", 104.000, 71.475], ["M9", 104.000, 73.475],
    ["M9", 134.000, 17.475], ["M9", 134.000, 19.475], ["M9", 134.000, 21.475], ["M9", 134.000, 23.475],
    ["M9", 134.000, 25.475], ["M9", 134.000, 27.475], ["M9", 134.000, 29.475], ["M9", 134.000, 31.475],
    ["M9", 134.000, 33.475], ["M9", 134.000, 97.475], ["M9", 134.000, 99.475], ["M9", 134.000, 101.475],
    ["M9", 134.000, 103.475], ["M9", 134.000, 105.475], ["M9", 134.000, 107.475], ["M9", 134.000, 109.475],
    ["M9", 134.000, 111.475], ["M9", 134.000, 113.475], ["M9", 144.000, 17.475], ["M9", 144.000, 19.475],
    ["M9", 144.000, 21.475], ["M9", 144.000, 23.475], ["M9", 144.000, 25.475], ["M9", 144.000, 27.475],
    ["M9", 144.000, 29.475], ["M9", 144.000, 31.475], ["M9", 144.000, 33.475], ["M9", 144.000, 97.475],
    ["M9", 144.000, 99.475], ["M9", 144.000, 101.475], ["M9", 144.000, 103.475], ["M9", 144.000, 105.475],
    ["M9", 144.000, 107.475], ["M9", 144.000, 109.475], ["M9", 144.000, 111.475], ["M9", 144.000, 113.475],
    ["M9", 174.000, 57.475], ["M9", 174.000, 59.475], ["M9", 174.000, 61.475], ["M9", 174.000, 63.475],
    ["M9", 174.000, 65.475], ["M9", 174.000, 67.475], ["M9", 174.000, 69.475], ["M9", 174.000, 71.475],
    ["M9", 174.000, 73.475], ["M9", 184.000, 57.475], ["M9", 184.000, 59.475], ["M9", 184.000, 61.475],
    ["M9", 184.000, 63.475], ["M9", 184.000, 65.475], ["M9", 184.000, 67.475], ["M9", 184.000, 69.475],
    ["M9", 184.000, 71.475], ["M9", 184.000, 73.475], ["M9", 214.000, 17.475], ["M9", 214.000, 19.475],
    ["M9", 214.000, 21.475], ["M9", 214.000, 23.475], ["M9", 214.000, 25.475], ["M9", 214.000, 27.475],
    ["M9", 214.000, 29.475], ["M9", 214.000, 31.475], ["M9", 214.000, 33.475], ["M9", 214.000, 97.475],
    ["M9", 214.000, 99.475], ["M9", 214.000, 101.475], ["M9", 214.000, 103.475], ["M9", 214.000, 105.475],
    ["M9", 214.000, 107.475], ["M9", 214.000, 109.475], ["M9", 214.000, 111.475], ["M9", 214.000, 113.475],
    ["M9", 224.000, 17.475], ["M9", 224.000, 19.475], ["M9", 224.000, 21.475], ["M9", 224.000, 23.475],
    ["M9", 224.000, 25.475], ["M9", 224.000, 27.475], ["M9", 224.000, 29.475], ["M9", 224.000, 31.475],
    ["M9", 224.000, 33.475], ["M9", 224.000, 97.475], ["M9", 224.000, 99.475], ["M9", 224.000, 101.475],
    ["M9", 224.000, 103.475], ["M9", 224.000, 105.475], ["M9", 224.000, 107.475], ["M9", 224.000, 109.475],
    ["M9", 224.000, 111.475], ["M9", 224.000, 113.475], ["M9", 254.000, 57.475], ["M9", 254.000, 59.475],
    ["M9", 254.000, 61.475], ["M9", 254.000, 63.475], ["M9", 254.000, 65.475], ["M9", 254.000, 67.475],
    ["M9", 254.000, 69.475], ["M9", 254.000, 71.475], ["M9", 254.000, 73.475], ["M9", 264.000, 57.475],
    ["M9", 264.000, 59.475], ["M9", 264.000, 61.475], ["M9", 264.000, 63.475], ["M9", 264.000, 65.475],
    ["M9", 264.000, 67.475], ["M9", 264.000, 69.475], ["M9", 264.000, 71.475], ["M9", 264.000, 73.475],
    ["M9", 294.000, 17.475], ["M9", 294.000, 19.475], ["M9", 294.000, 21.475], ["M9", 294.000, 23.475],
    ["M9", 294.000, 25.475], ["M9", 294.000, 27.475], ["M9", 294.000, 29.475], ["M9", 294.000, 31.475],
    ["M9", 294.000, 33.475], ["M9", 294.000, 97.475], ["M9", 294.000, 99.475], ["M9", 294.000, 101.475],
    ["M9", 294.000, 103.475], ["M9", 294.000, 105.475], ["M9", 294.000, 107.475], ["M9", 294.000, 109.475],
    ["M9", 294.000, 111.475], ["M9", 294.000, 113.475], ["M9", 304.000, 17.475], ["M9", 304.000, 19.475],
    ["M9", 304.000, 21.475], ["M9", 304.000, 23.475], ["M9", 304.000, 25.475], ["M9", 304.000, 27.475],
    ["M9", 304.000, 29.475], ["M9", 304.000, 31.475], ["M9", 304.000, 33.475], ["M9", 304.000, 97.475],
    ["M9", 304.000, 99.475], ["M9", 304.000, 101.475], ["M9", 304.000, 103.475], ["M9", 304.000, 105.475],
    ["M9", 304.000, 107.475], ["M9", 304.000, 109.475], ["M9", 304.000, 111.475], ["M9", 304.000, 113.475],
    ["M9", 334.000, 57.475], ["M9", 334.000, 59.475], ["M9", 334.000, 61.475], ["M9", 334.000, 63.475],
    ["M9", 334.000, 65.475], ["M9", 334.000, 67.475], ["M9", 334.000, 69.475], ["M9", 334.000, 71.475],
    ["M9", 334.000, 73.475], ["M9", 344.000, 57.475], ["M9", 344.000, 59.475], ["M9", 344.000, 61.475],
    ["M9", 344.000, 63.475], ["M9", 344.000, 65.475], ["M9", 344.000, 67.475], ["M9", 344.000, 69.475],
    ["M9", 344.000, 71.475], ["M9", 344.000, 73.475],
]
