# Written by flow/power_sources.py (make power-sources): the top's M8 rows cross the bank's M5 straps
[power]
sources.VDD = [
    ["M5", 1.776, 7.000], ["M5", 1.776, 17.000], ["M5", 1.776, 27.000], ["M5", 1.776, 37.000],
    ["M5", 1.776, 47.000], ["M5", 1.776, 57.000], ["M5", 1.776, 67.000], ["M5", 1.776, 77.000],
    ["M5", 1.776, 87.000], ["M5", 1.776, 97.000], ["M5", 1.776, 107.000], ["M5", 1.776, 117.000],
    ["M5", 4.512, 7.000], ["M5", 4.512, 17.000], ["M5", 4.512, 27.000], ["M5", 4.512, 37.000],
    ["M5", 4.512, 47.000], ["M5", 4.512, 57.000], ["M5", 4.512, 67.000], ["M5", 4.512, 77.000],
    ["M5", 4.512, 87.000], ["M5", 4.512, 97.000], ["M5", 4.512, 107.000], ["M5", 4.512, 117.000],
    ["M5", 7.392, 7.000], ["M5", 7.392, 17.000], ["M5", 7.392, 27.000], ["M5", 7.392, 37.000],
    ["M5", 7.392, 47.000], ["M5", 7.392, 57.000], ["M5", 7.392, 67.000], ["M5", 7.392, 77.000],
    ["M5", 7.392, 87.000], ["M5", 7.392, 97.000], ["M5", 7.392, 107.000], ["M5", 7.392, 117.000],
    ["M5", 10.272, 7.000], ["M5", 10.272, 17.000], ["M5", 10.272, 27.000], ["M5", 10.272, 37.000],
    ["M5", 10.272, 47.000], ["M5", 10.272, 57.000], ["M5", 10.272, 67.000], ["M5", 10.272, 77.000],
    ["M5", 10.272, 87.000], ["M5", 10.272, 97.000], ["M5", 10.272, 107.000], ["M5", 10.272, 117.000],
    ["M5", 13.152, 7.000], ["M5", 13.152, 17.000], ["M5", 13.152, 27.000], ["M5", 13.152, 37.000],
    ["M5", 13.152, 47.000], ["M5", 13.152, 57.000], ["M5", 13.152, 67.000], ["M5", 13.152, 77.000],
    ["M5", 13.152, 87.000], ["M5", 13.152, 97.000], ["M5", 13.152, 107.000], ["M5", 13.152, 117.000],
    ["M5", 16.032, 7.000], ["M5", 16.032, 17.000], ["M5", 16.032, 27.000], ["M5", 16.032, 37.000],
    ["M5", 16.032, 47.000], ["M5", 16.032, 57.000], ["M5", 16.032, 67.000], ["M5", 16.032, 77.000],
    ["M5", 16.032, 87.000], ["M5", 16.032, 97.000], ["M5", 16.032, 107.000], ["M5", 16.032, 117.000],
    ["M5", 18.912, 7.000], ["M5", 18.912, 17.000], ["M5", 18.912, 27.000], ["M5", 18.912, 37.000],
    ["M5", 18.912, 47.000], ["M5", 18.912, 57.000], ["M5", 18.912, 67.000], ["M5", 18.912, 77.000],
    ["M5", 18.912, 87.000], ["M5", 18.912, 97.000], ["M5", 18.912, 107.000], ["M5", 18.912, 117.000],
    ["M5", 21.792, 7.000], ["M5", 21.792, 17.000], ["M5", 21.792, 27.000], ["M5", 21.792, 37.000],
    ["M5", 21.792, 47.000], ["M5", 21.792, 57.000], ["M5", 21.792, 67.000], ["M5", 21.792, 77.000],
    ["M5", 21.792, 87.000], ["M5", 21.792, 97.000], ["M5", 21.792, 107.000], ["M5", 21.792, 117.000],
    ["M5", 24.672, 7.000], ["M5", 24.672, 17.000], ["M5", 24.672, 27.000], ["M5", 24.672, 37.000],
    ["M5", 24.672, 47.000], ["M5", 24.672, 57.000], ["M5", 24.672, 67.000], ["M5", 24.672, 77.000],
    ["M5", 24.672, 87.000], ["M5", 24.672, 97.000], ["M5", 24.672, 107.000], ["M5", 24.672, 117.000],
    ["M5", 27.552, 7.000], ["M5", 27.552, 17.000], ["M5", 27.552, 27.000], ["M5", 27.552, 37.000],
    ["M5", 27.552, 47.000], ["M5", 27.552, 57.000], ["M5", 27.552, 67.000], ["M5", 27.552, 77.000],
    ["M5", 27.552, 87.000], ["M5", 27.552, 97.000], ["M5", 27.552, 107.000], ["M5", 27.552, 117.000],
    ["M5", 30.432, 7.000], ["M5", 30.432, 17.000], ["M5", 30.432, 27.000], ["M5", 30.432, 37.000],
    ["M5", 30.432, 47.000], ["M5", 30.432, 57.000], ["M5", 30.432, 67.000], ["M5", 30.432, 77.000],
    ["M5", 30.432, 87.000], ["M5", 30.432, 97.000], ["M5", 30.432, 107.000], ["M5", 30.432, 117.000],
    ["M5", 33.312, 7.000], ["M5", 33.312, 17.000], ["M5", 33.312, 27.000], ["M5", 33.312, 37.000],
    ["M5", 33.312, 47.000], ["M5", 33.312, 57.000], ["M5", 33.312, 67.000], ["M5", 33.312, 77.000],
    ["M5", 33.312, 87.000], ["M5", 33.312, 97.000], ["M5", 33.312, 107.000], ["M5", 33.312, 117.000],
    ["M5", 36.192, 7.000], ["M5", 36.192, 17.000], ["M5", 36.192, 27.000], ["M5", 36.192, 37.000],
    ["M5", 36.192, 47.000], ["M5", 36.192, 57.000], ["M5", 36.192, 67.000], ["M5", 36.192, 77.000],
    ["M5", 36.192, 87.000], ["M5", 36.192, 97.000], ["M5", 36.192, 107.000], ["M5", 36.192, 117.000],
    ["M5", 39.072, 7.000], ["M5", 39.072, 17.000], ["M5", 39.072, 27.000], ["M5", 39.072, 37.000],
    ["M5", 39.072, 47.000], ["M5", 39.072, 57.000], ["M5", 39.072, 67.000], ["M5", 39.072, 77.000],
    ["M5", 39.072, 87.000], ["M5", 39.072, 97.000], ["M5", 39.072, 107.000], ["M5", 39.072, 117.000],
    ["M5", 41.952, 7.000], ["M5", 41.952, 17.000], ["M5", 41.952, 27.000], ["M5", 41.952, 37.000],
    ["M5", 41.952, 47.000], ["M5", 41.952, 57.000], ["M5", 41.952, 67.000], ["M5", 41.952, 77.000],
    ["M5", 41.952, 87.000], ["M5", 41.952, 97.000], ["M5", 41.952, 107.000], ["M5", 41.952, 117.000],
    ["M5", 44.976, 7.000], ["M5", 44.976, 17.000], ["M5", 44.976, 27.000], ["M5", 44.976, 37.000],
    ["M5", 44.976, 47.000], ["M5", 44.976, 57.000], ["M5", 44.976, 67.000], ["M5", 44.976, 77.000],
    ["M5", 44.976, 87.000], ["M5", 44.976, 97.000], ["M5", 44.976, 107.000], ["M5", 44.976, 117.000],
    ["M5", 47.760, 7.000], ["M5", 47.760, 17.000], ["M5", 47.760, 27.000], ["M5", 47.760, 37.000],
    ["M5", 47.760, 47.000], ["M5", 47.760, 57.000], ["M5", 47.760, 67.000], ["M5", 47.760, 77.000],
    ["M5", 47.760, 87.000], ["M5", 47.760, 97.000], ["M5", 47.760, 107.000], ["M5", 47.760, 117.000],
]
sources.VSS = [
    ["M5", 1.296, 2.000], ["M5", 1.296, 12.000], ["M5", 1.296, 22.000], ["M5", 1.296, 32.000],
    ["M5", 1.296, 42.000], ["M5", 1.296, 52.000], ["M5", 1.296, 62.000], ["M5", 1.296, 72.000],
    ["M5", 1.296, 82.000], ["M5", 1.296, 92.000], ["M5", 1.296, 102.000], ["M5", 1.296, 112.000],
    ["M5", 1.296, 122.000], ["M5", 4.320, 2.000], ["M5", 4.320, 12.000], ["M5", 4.320, 22.000],
    ["M5", 4.320, 32.000], ["M5", 4.320, 42.000], ["M5", 4.320, 52.000], ["M5", 4.320, 62.000],
    ["M5", 4.320, 72.000], ["M5", 4.320, 82.000], ["M5", 4.320, 92.000], ["M5", 4.320, 102.000],
    ["M5", 4.320, 112.000], ["M5", 4.320, 122.000], ["M5", 7.200, 2.000], ["M5", 7.200, 12.000],
    ["M5", 7.200, 22.000], ["M5", 7.200, 32.000], ["M5", 7.200, 42.000], ["M5", 7.200, 52.000],
    ["M5", 7.200, 62.000], ["M5", 7.200, 72.000], ["M5", 7.200, 82.000], ["M5", 7.200, 92.000],
    ["M5", 7.200, 102.000], ["M5", 7.200, 112.000], ["M5", 7.200, 122.000], ["M5", 10.080, 2.000],
    ["M5", 10.080, 12.000], ["M5", 10.080, 22.000], ["M5", 10.080, 32.000], ["M5", 10.080, 42.000],
    ["M5", 10.080, 52.000], ["M5", 10.080, 62.000], ["M5", 10.080, 72.000], ["M5", 10.080, 82.000],
    ["M5", 10.080, 92.000], ["M5", 10.080, 102.000], ["M5", 10.080, 112.000], ["M5", 10.080, 122.000],
    ["M5", 12.960, 2.000], ["M5", 12.960, 12.000], ["M5", 12.960, 22.000], ["M5", 12.960, 32.000],
    ["M5", 12.960, 42.000], ["M5", 12.960, 52.000], ["M5", 12.960, 62.000], ["M5", 12.960, 72.000],
    ["M5", 12.960, 82.000], ["M5", 12.960, 92.000], ["M5", 12.960, 102.000], ["M5", 12.960, 112.000],
    ["M5", 12.960, 122.000], ["M5", 15.840, 2.000], ["M5", 15.840, 12.000], ["M5", 15.840, 22.000],
    ["M5", 15.840, 32.000], ["M5", 15.840, 42.000], ["M5", 15.840, 52.000], ["M5", 15.840, 62.000],
    ["M5", 15.840, 72.000], ["M5", 15.840, 82.000], ["M5", 15.840, 92.000], ["M5", 15.840, 102.000],
    ["M5", 15.840, 112.000], ["M5", 15.840, 122.000], ["M5", 18.720, 2.000], ["M5", 18.720, 12.000],
    ["M5", 18.720, 22.000], ["M5", 18.720, 32.000], ["M5", 18.720, 42.000], ["M5", 18.720, 52.000],
    ["M5", 18.720, 62.000], ["M5", 18.720, 72.000], ["M5", 18.720, 82.000], ["M5", 18.720, 92.000],
    ["M5", 18.720, 102.000], ["M5", 18.720, 112.000], ["M5", 18.720, 122.000], ["M5", 21.600, 2.000],
    ["M5", 21.600, 12.000], ["M5", 21.600, 22.000], ["M5", 21.600, 32.000], ["M5", 21.600, 42.000],
    ["M5", 21.600, 52.000], ["M5", 21.600, 62.000], ["M5", 21.600, 72.000], ["M5", 21.600, 82.000],
    ["M5", 21.600, 92.000], ["M5", 21.600, 102.000], ["M5", 21.600, 112.000], ["M5", 21.600, 122.000],
    ["M5", 24.480, 2.000], ["M5", 24.480, 12.000], ["M5", 24.480, 22.000], ["M5", 24.480, 32.000],
    ["M5", 24.480, 42.000], ["M5", 24.480, 52.000], ["M5", 24.480, 62.000], ["M5", 24.480, 72.000],
    ["M5", 24.480, 82.000], ["M5", 24.480, 92.000], ["M5", 24.480, 102.000], ["M5", 24.480, 112.000],
    ["M5", 24.480, 122.000], ["M5", 27.360, 2.000], ["M5", 27.360, 12.000], ["M5", 27.360, 22.000],
    ["M5", 27.360, 32.000], ["M5", 27.360, 42.000], ["M5", 27.360, 52.000], ["M5", 27.360, 62.000],
    ["M5", 27.360, 72.000], ["M5", 27.360, 82.000], ["M5", 27.360, 92.000], ["M5", 27.360, 102.000],
    ["M5", 27.360, 112.000], ["M5", 27.360, 122.000], ["M5", 30.240, 2.000], ["M5", 30.240, 12.000],
    ["M5", 30.240, 22.000], ["M5", 30.240, 32.000], ["M5", 30.240, 42.000], ["M5", 30.240, 52.000],
    ["M5", 30.240, 62.000], ["M5", 30.240, 72.000], ["M5", 30.240, 82.000], ["M5", 30.240, 92.000],
    ["M5", 30.240, 102.000], ["M5", 30.240, 112.000], ["M5", 30.240, 122.000], ["M5", 33.120, 2.000],
    ["M5", 33.120, 12.000], ["M5", 33.120, 22.000], ["M5", 33.120, 32.000], ["M5", 33.120, 42.000],
    ["M5", 33.120, 52.000], ["M5", 33.120, 62.000], ["M5", 33.120, 72.000], ["M5", 33.120, 82.000],
    ["M5", 33.120, 92.000], ["M5", 33.120, 102.000], ["M5", 33.120, 112.000], ["M5", 33.120, 122.000],
    ["M5", 36.000, 2.000], ["M5", 36.000, 12.000], ["M5", 36.000, 22.000], ["M5", 36.000, 32.000],
    ["M5", 36.000, 42.000], ["M5", 36.000, 52.000], ["M5", 36.000, 62.000], ["M5", 36.000, 72.000],
    ["M5", 36.000, 82.000], ["M5", 36.000, 92.000], ["M5", 36.000, 102.000], ["M5", 36.000, 112.000],
    ["M5", 36.000, 122.000], ["M5", 38.880, 2.000], ["M5", 38.880, 12.000], ["M5", 38.880, 22.000],
    ["M5", 38.880, 32.000], ["M5", 38.880, 42.000], ["M5", 38.880, 52.000], ["M5", 38.880, 62.000],
    ["M5", 38.880, 72.000], ["M5", 38.880, 82.000], ["M5", 38.880, 92.000], ["M5", 38.880, 102.000],
    ["M5", 38.880, 112.000], ["M5", 38.880, 122.000], ["M5", 41.760, 2.000], ["M5", 41.760, 12.000],
    ["M5", 41.760, 22.000], ["M5", 41.760, 32.000], ["M5", 41.760, 42.000], ["M5", 41.760, 52.000],
    ["M5", 41.760, 62.000], ["M5", 41.760, 72.000], ["M5", 41.760, 82.000], ["M5", 41.760, 92.000],
    ["M5", 41.760, 102.000], ["M5", 41.760, 112.000], ["M5", 41.760, 122.000], ["M5", 44.496, 2.000],
    ["M5", 44.496, 12.000], ["M5", 44.496, 22.000], ["M5", 44.496, 32.000], ["M5", 44.496, 42.000],
    ["M5", 44.496, 52.000], ["M5", 44.496, 62.000], ["M5", 44.496, 72.000], ["M5", 44.496, 82.000],
    ["M5", 44.496, 92.000], ["M5", 44.496, 102.000], ["M5", 44.496, 112.000], ["M5", 44.496, 122.000],
    ["M5", 47.376, 2.000], ["M5", 47.376, 12.000], ["M5", 47.376, 22.000], ["M5", 47.376, 32.000],
    ["M5", 47.376, 42.000], ["M5", 47.376, 52.000], ["M5", 47.376, 62.000], ["M5", 47.376, 72.000],
    ["M5", 47.376, 82.000], ["M5", 47.376, 92.000], ["M5", 47.376, 102.000], ["M5", 47.376, 112.000],
    ["M5", 47.376, 122.000],
]
