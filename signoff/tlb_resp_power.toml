# Written by flow/power_sources.py (make power-sources): the top's M7 straps over the response cross its M6 straps
[power]
sources.VDD = [
    ["M6", 1.664, 3.264], ["M6", 1.664, 9.024], ["M6", 1.664, 14.784], ["M6", 1.664, 20.544],
    ["M6", 1.664, 26.304], ["M6", 1.664, 32.064], ["M6", 1.664, 37.824], ["M6", 1.664, 43.584],
    ["M6", 1.664, 49.344], ["M6", 1.664, 55.104], ["M6", 1.664, 60.864], ["M6", 1.664, 66.624],
    ["M6", 1.664, 72.384], ["M6", 1.664, 78.144], ["M6", 1.664, 83.904], ["M6", 1.664, 89.664],
    ["M6", 1.664, 95.424], ["M6", 1.664, 101.184], ["M6", 1.664, 106.944], ["M6", 1.664, 112.704],
    ["M6", 1.664, 118.464], ["M6", 1.664, 124.224], ["M6", 4.544, 3.264], ["M6", 4.544, 9.024],
    ["M6", 4.544, 14.784], ["M6", 4.544, 20.544], ["M6", 4.544, 26.304], ["M6", 4.544, 32.064],
    ["M6", 4.544, 37.824], ["M6", 4.544, 43.584], ["M6", 4.544, 49.344], ["M6", 4.544, 55.104],
    ["M6", 4.544, 60.864], ["M6", 4.544, 66.624], ["M6", 4.544, 72.384], ["M6", 4.544, 78.144],
    ["M6", 4.544, 83.904], ["M6", 4.544, 89.664], ["M6", 4.544, 95.424], ["M6", 4.544, 101.184],
    ["M6", 4.544, 106.944], ["M6", 4.544, 112.704], ["M6", 4.544, 118.464], ["M6", 4.544, 124.224],
    ["M6", 7.424, 3.264], ["M6", 7.424, 9.024], ["M6", 7.424, 14.784], ["M6", 7.424, 20.544],
    ["M6", 7.424, 26.304], ["M6", 7.424, 32.064], ["M6", 7.424, 37.824], ["M6", 7.424, 43.584],
    ["M6", 7.424, 49.344], ["M6", 7.424, 55.104], ["M6", 7.424, 60.864], ["M6", 7.424, 66.624],
    ["M6", 7.424, 72.384], ["M6", 7.424, 78.144], ["M6", 7.424, 83.904], ["M6", 7.424, 89.664],
    ["M6", 7.424, 95.424], ["M6", 7.424, 101.184], ["M6", 7.424, 106.944], ["M6", 7.424, 112.704],
    ["M6", 7.424, 118.464], ["M6", 7.424, 124.224], ["M6", 10.304, 3.264], ["M6", 10.304, 9.024],
    ["M6", 10.304, 14.784], ["M6", 10.304, 20.544], ["M6", 10.304, 26.304], ["M6", 10.304, 32.064],
    ["M6", 10.304, 37.824], ["M6", 10.304, 43.584], ["M6", 10.304, 49.344], ["M6", 10.304, 55.104],
    ["M6", 10.304, 60.864], ["M6", 10.304, 66.624], ["M6", 10.304, 72.384], ["M6", 10.304, 78.144],
    ["M6", 10.304, 83.904], ["M6", 10.304, 89.664], ["M6", 10.304, 95.424], ["M6", 10.304, 101.184],
    ["M6", 10.304, 106.944], ["M6", 10.304, 112.704], ["M6", 10.304, 118.464], ["M6", 10.304, 124.224],
    ["M6", 13.184, 3.264], ["M6", 13.184, 9.024], ["M6", 13.184, 14.784], ["M6", 13.184, 20.544],
    ["M6", 13.184, 26.304], ["M6", 13.184, 32.064], ["M6", 13.184, 37.824], ["M6", 13.184, 43.584],
    ["M6", 13.184, 49.344], ["M6", 13.184, 55.104], ["M6", 13.184, 60.864], ["M6", 13.184, 66.624],
    ["M6", 13.184, 72.384], ["M6", 13.184, 78.144], ["M6", 13.184, 83.904], ["M6", 13.184, 89.664],
    ["M6", 13.184, 95.424], ["M6", 13.184, 101.184], ["M6", 13.184, 106.944], ["M6", 13.184, 112.704],
    ["M6", 13.184, 118.464], ["M6", 13.184, 124.224], ["M6", 16.064, 3.264], ["M6", 16.064, 9.024],
    ["M6", 16.064, 14.784], ["M6", 16.064, 20.544], ["M6", 16.064, 26.304], ["M6", 16.064, 32.064],
    ["M6", 16.064, 37.824], ["M6", 16.064, 43.584], ["M6", 16.064, 49.344], ["M6", 16.064, 55.104],
    ["M6", 16.064, 60.864], ["M6", 16.064, 66.624], ["M6", 16.064, 72.384], ["M6", 16.064, 78.144],
    ["M6", 16.064, 83.904], ["M6", 16.064, 89.664], ["M6", 16.064, 95.424], ["M6", 16.064, 101.184],
    ["M6", 16.064, 106.944], ["M6", 16.064, 112.704], ["M6", 16.064, 118.464], ["M6", 16.064, 124.224],
    ["M6", 18.944, 3.264], ["M6", 18.944, 9.024], ["M6", 18.944, 14.784], ["M6", 18.944, 20.544],
    ["M6", 18.944, 26.304], ["M6", 18.944, 32.064], ["M6", 18.944, 37.824], ["M6", 18.944, 43.584],
    ["M6", 18.944, 49.344], ["M6", 18.944, 55.104], ["M6", 18.944, 60.864], ["M6", 18.944, 66.624],
    ["M6", 18.944, 72.384], ["M6", 18.944, 78.144], ["M6", 18.944, 83.904], ["M6", 18.944, 89.664],
    ["M6", 18.944, 95.424], ["M6", 18.944, 101.184], ["M6", 18.944, 106.944], ["M6", 18.944, 112.704],
    ["M6", 18.944, 118.464], ["M6", 18.944, 124.224], ["M6", 21.824, 3.264], ["M6", 21.824, 9.024],
    ["M6", 21.824, 14.784], ["M6", 21.824, 20.544], ["M6", 21.824, 26.304], ["M6", 21.824, 32.064],
    ["M6", 21.824, 37.824], ["M6", 21.824, 43.584], ["M6", 21.824, 49.344], ["M6", 21.824, 55.104],
    ["M6", 21.824, 60.864], ["M6", 21.824, 66.624], ["M6", 21.824, 72.384], ["M6", 21.824, 78.144],
    ["M6", 21.824, 83.904], ["M6", 21.824, 89.664], ["M6", 21.824, 95.424], ["M6", 21.824, 101.184],
    ["M6", 21.824, 106.944], ["M6", 21.824, 112.704], ["M6", 21.824, 118.464], ["M6", 21.824, 124.224],
    ["M6", 24.704, 3.264], ["M6", 24.704, 9.024], ["M6", 24.704, 14.784], ["M6", 24.704, 20.544],
    ["M6", 24.704, 26.304], ["M6", 24.704, 32.064], ["M6", 24.704, 37.824], ["M6", 24.704, 43.584],
    ["M6", 24.704, 49.344], ["M6", 24.704, 55.104], ["M6", 24.704, 60.864], ["M6", 24.704, 66.624],
    ["M6", 24.704, 72.384], ["M6", 24.704, 78.144], ["M6", 24.704, 83.904], ["M6", 24.704, 89.664],
    ["M6", 24.704, 95.424], ["M6", 24.704, 101.184], ["M6", 24.704, 106.944], ["M6", 24.704, 112.704],
    ["M6", 24.704, 118.464], ["M6", 24.704, 124.224], ["M6", 27.584, 3.264], ["M6", 27.584, 9.024],
    ["M6", 27.584, 14.784], ["M6", 27.584, 20.544], ["M6", 27.584, 26.304], ["M6", 27.584, 32.064],
    ["M6", 27.584, 37.824], ["M6", 27.584, 43.584], ["M6", 27.584, 49.344], ["M6", 27.584, 55.104],
    ["M6", 27.584, 60.864], ["M6", 27.584, 66.624], ["M6", 27.584, 72.384], ["M6", 27.584, 78.144],
    ["M6", 27.584, 83.904], ["M6", 27.584, 89.664], ["M6", 27.584, 95.424], ["M6", 27.584, 101.184],
    ["M6", 27.584, 106.944], ["M6", 27.584, 112.704], ["M6", 27.584, 118.464], ["M6", 27.584, 124.224],
    ["M6", 30.464, 3.264], ["M6", 30.464, 9.024], ["M6", 30.464, 14.784], ["M6", 30.464, 20.544],
    ["M6", 30.464, 26.304], ["M6", 30.464, 32.064], ["M6", 30.464, 37.824], ["M6", 30.464, 43.584],
    ["M6", 30.464, 49.344], ["M6", 30.464, 55.104], ["M6", 30.464, 60.864], ["M6", 30.464, 66.624],
    ["M6", 30.464, 72.384], ["M6", 30.464, 78.144], ["M6", 30.464, 83.904], ["M6", 30.464, 89.664],
    ["M6", 30.464, 95.424], ["M6", 30.464, 101.184], ["M6", 30.464, 106.944], ["M6", 30.464, 112.704],
    ["M6", 30.464, 118.464], ["M6", 30.464, 124.224], ["M6", 33.344, 3.264], ["M6", 33.344, 9.024],
    ["M6", 33.344, 14.784], ["M6", 33.344, 20.544], ["M6", 33.344, 26.304], ["M6", 33.344, 32.064],
    ["M6", 33.344, 37.824], ["M6", 33.344, 43.584], ["M6", 33.344, 49.344], ["M6", 33.344, 55.104],
    ["M6", 33.344, 60.864], ["M6", 33.344, 66.624], ["M6", 33.344, 72.384], ["M6", 33.344, 78.144],
    ["M6", 33.344, 83.904], ["M6", 33.344, 89.664], ["M6", 33.344, 95.424], ["M6", 33.344, 101.184],
    ["M6", 33.344, 106.944], ["M6", 33.344, 112.704], ["M6", 33.344, 118.464], ["M6", 33.344, 124.224],
    ["M6", 36.224, 3.264], ["M6", 36.224, 9.024], ["M6", 36.224, 14.784], ["M6", 36.224, 20.544],
    ["M6", 36.224, 26.304], ["M6", 36.224, 32.064], ["M6", 36.224, 37.824], ["M6", 36.224, 43.584],
    ["M6", 36.224, 49.344], ["M6", 36.224, 55.104], ["M6", 36.224, 60.864], ["M6", 36.224, 66.624],
    ["M6", 36.224, 72.384], ["M6", 36.224, 78.144], ["M6", 36.224, 83.904], ["M6", 36.224, 89.664],
    ["M6", 36.224, 95.424], ["M6", 36.224, 101.184], ["M6", 36.224, 106.944], ["M6", 36.224, 112.704],
    ["M6", 36.224, 118.464], ["M6", 36.224, 124.224], ["M6", 39.104, 3.264], ["M6", 39.104, 9.024],
    ["M6", 39.104, 14.784], ["M6", 39.104, 20.544], ["M6", 39.104, 26.304], ["M6", 39.104, 32.064],
    ["M6", 39.104, 37.824], ["M6", 39.104, 43.584], ["M6", 39.104, 49.344], ["M6", 39.104, 55.104],
    ["M6", 39.104, 60.864], ["M6", 39.104, 66.624], ["M6", 39.104, 72.384], ["M6", 39.104, 78.144],
    ["M6", 39.104, 83.904], ["M6", 39.104, 89.664], ["M6", 39.104, 95.424], ["M6", 39.104, 101.184],
    ["M6", 39.104, 106.944], ["M6", 39.104, 112.704], ["M6", 39.104, 118.464], ["M6", 39.104, 124.224],
    ["M6", 41.984, 3.264], ["M6", 41.984, 9.024], ["M6", 41.984, 14.784], ["M6", 41.984, 20.544],
    ["M6", 41.984, 26.304], ["M6", 41.984, 32.064], ["M6", 41.984, 37.824], ["M6", 41.984, 43.584],
    ["M6", 41.984, 49.344], ["M6", 41.984, 55.104], ["M6", 41.984, 60.864], ["M6", 41.984, 66.624],
    ["M6", 41.984, 72.384], ["M6", 41.984, 78.144], ["M6", 41.984, 83.904], ["M6", 41.984, 89.664],
    ["M6", 41.984, 95.424], ["M6", 41.984, 101.184], ["M6", 41.984, 106.944], ["M6", 41.984, 112.704],
    ["M6", 41.984, 118.464], ["M6", 41.984, 124.224],
]
sources.VSS = [
    ["M6", 1.280, 2.880], ["M6", 1.280, 8.640], ["M6", 1.280, 14.400], ["M6", 1.280, 20.160],
    ["M6", 1.280, 25.920], ["M6", 1.280, 31.680], ["M6", 1.280, 37.440], ["M6", 1.280, 43.200],
    ["M6", 1.280, 48.960], ["M6", 1.280, 54.720], ["M6", 1.280, 60.480], ["M6", 1.280, 66.240],
    ["M6", 1.280, 72.000], ["M6", 1.280, 77.760], ["M6", 1.280, 83.520], ["M6", 1.280, 89.280],
    ["M6", 1.280, 95.040], ["M6", 1.280, 100.800], ["M6", 1.280, 106.560], ["M6", 1.280, 112.320],
    ["M6", 1.280, 118.080], ["M6", 1.280, 123.840], ["M6", 4.160, 2.880], ["M6", 4.160, 8.640],
    ["M6", 4.160, 14.400], ["M6", 4.160, 20.160], ["M6", 4.160, 25.920], ["M6", 4.160, 31.680],
    ["M6", 4.160, 37.440], ["M6", 4.160, 43.200], ["M6", 4.160, 48.960], ["M6", 4.160, 54.720],
    ["M6", 4.160, 60.480], ["M6", 4.160, 66.240], ["M6", 4.160, 72.000], ["M6", 4.160, 77.760],
    ["M6", 4.160, 83.520], ["M6", 4.160, 89.280], ["M6", 4.160, 95.040], ["M6", 4.160, 100.800],
    ["M6", 4.160, 106.560], ["M6", 4.160, 112.320], ["M6", 4.160, 118.080], ["M6", 4.160, 123.840],
    ["M6", 7.040, 2.880], ["M6", 7.040, 8.640], ["M6", 7.040, 14.400], ["M6", 7.040, 20.160],
    ["M6", 7.040, 25.920], ["M6", 7.040, 31.680], ["M6", 7.040, 37.440], ["M6", 7.040, 43.200],
    ["M6", 7.040, 48.960], ["M6", 7.040, 54.720], ["M6", 7.040, 60.480], ["M6", 7.040, 66.240],
    ["M6", 7.040, 72.000], ["M6", 7.040, 77.760], ["M6", 7.040, 83.520], ["M6", 7.040, 89.280],
    ["M6", 7.040, 95.040], ["M6", 7.040, 100.800], ["M6", 7.040, 106.560], ["M6", 7.040, 112.320],
    ["M6", 7.040, 118.080], ["M6", 7.040, 123.840], ["M6", 9.920, 2.880], ["M6", 9.920, 8.640],
    ["M6", 9.920, 14.400], ["M6", 9.920, 20.160], ["M6", 9.920, 25.920], ["M6", 9.920, 31.680],
    ["M6", 9.920, 37.440], ["M6", 9.920, 43.200], ["M6", 9.920, 48.960], ["M6", 9.920, 54.720],
    ["M6", 9.920, 60.480], ["M6", 9.920, 66.240], ["M6", 9.920, 72.000], ["M6", 9.920, 77.760],
    ["M6", 9.920, 83.520], ["M6", 9.920, 89.280], ["M6", 9.920, 95.040], ["M6", 9.920, 100.800],
    ["M6", 9.920, 106.560], ["M6", 9.920, 112.320], ["M6", 9.920, 118.080], ["M6", 9.920, 123.840],
    ["M6", 12.800, 2.880], ["M6", 12.800, 8.640], ["M6", 12.800, 14.400], ["M6", 12.800, 20.160],
    ["M6", 12.800, 25.920], ["M6", 12.800, 31.680], ["M6", 12.800, 37.440], ["M6", 12.800, 43.200],
    ["M6", 12.800, 48.960], ["M6", 12.800, 54.720], ["M6", 12.800, 60.480], ["M6", 12.800, 66.240],
    ["M6", 12.800, 72.000], ["M6", 12.800, 77.760], ["M6", 12.800, 83.520], ["M6", 12.800, 89.280],
    ["M6", 12.800, 95.040], ["M6", 12.800, 100.800], ["M6", 12.800, 106.560], ["M6", 12.800, 112.320],
    ["M6", 12.800, 118.080], ["M6", 12.800, 123.840], ["M6", 15.680, 2.880], ["M6", 15.680, 8.640],
    ["M6", 15.680, 14.400], ["M6", 15.680, 20.160], ["M6", 15.680, 25.920], ["M6", 15.680, 31.680],
    ["M6", 15.680, 37.440], ["M6", 15.680, 43.200], ["M6", 15.680, 48.960], ["M6", 15.680, 54.720],
    ["M6", 15.680, 60.480], ["M6", 15.680, 66.240], ["M6", 15.680, 72.000], ["M6", 15.680, 77.760],
    ["M6", 15.680, 83.520], ["M6", 15.680, 89.280], ["M6", 15.680, 95.040], ["M6", 15.680, 100.800],
    ["M6", 15.680, 106.560], ["M6", 15.680, 112.320], ["M6", 15.680, 118.080], ["M6", 15.680, 123.840],
    ["M6", 18.560, 2.880], ["M6", 18.560, 8.640], ["M6", 18.560, 14.400], ["M6", 18.560, 20.160],
    ["M6", 18.560, 25.920], ["M6", 18.560, 31.680], ["M6", 18.560, 37.440], ["M6", 18.560, 43.200],
    ["M6", 18.560, 48.960], ["M6", 18.560, 54.720], ["M6", 18.560, 60.480], ["M6", 18.560, 66.240],
    ["M6", 18.560, 72.000], ["M6", 18.560, 77.760], ["M6", 18.560, 83.520], ["M6", 18.560, 89.280],
    ["M6", 18.560, 95.040], ["M6", 18.560, 100.800], ["M6", 18.560, 106.560], ["M6", 18.560, 112.320],
    ["M6", 18.560, 118.080], ["M6", 18.560, 123.840], ["M6", 21.440, 2.880], ["M6", 21.440, 8.640],
    ["M6", 21.440, 14.400], ["M6", 21.440, 20.160], ["M6", 21.440, 25.920], ["M6", 21.440, 31.680],
    ["M6", 21.440, 37.440], ["M6", 21.440, 43.200], ["M6", 21.440, 48.960], ["M6", 21.440, 54.720],
    ["M6", 21.440, 60.480], ["M6", 21.440, 66.240], ["M6", 21.440, 72.000], ["M6", 21.440, 77.760],
    ["M6", 21.440, 83.520], ["M6", 21.440, 89.280], ["M6", 21.440, 95.040], ["M6", 21.440, 100.800],
    ["M6", 21.440, 106.560], ["M6", 21.440, 112.320], ["M6", 21.440, 118.080], ["M6", 21.440, 123.840],
    ["M6", 24.320, 2.880], ["M6", 24.320, 8.640], ["M6", 24.320, 14.400], ["M6", 24.320, 20.160],
    ["M6", 24.320, 25.920], ["M6", 24.320, 31.680], ["M6", 24.320, 37.440], ["M6", 24.320, 43.200],
    ["M6", 24.320, 48.960], ["M6", 24.320, 54.720], ["M6", 24.320, 60.480], ["M6", 24.320, 66.240],
    ["M6", 24.320, 72.000], ["M6", 24.320, 77.760], ["M6", 24.320, 83.520], ["M6", 24.320, 89.280],
    ["M6", 24.320, 95.040], ["M6", 24.320, 100.800], ["M6", 24.320, 106.560], ["M6", 24.320, 112.320],
    ["M6", 24.320, 118.080], ["M6", 24.320, 123.840], ["M6", 27.200, 2.880], ["M6", 27.200, 8.640],
    ["M6", 27.200, 14.400], ["M6", 27.200, 20.160], ["M6", 27.200, 25.920], ["M6", 27.200, 31.680],
    ["M6", 27.200, 37.440], ["M6", 27.200, 43.200], ["M6", 27.200, 48.960], ["M6", 27.200, 54.720],
    ["M6", 27.200, 60.480], ["M6", 27.200, 66.240], ["M6", 27.200, 72.000], ["M6", 27.200, 77.760],
    ["M6", 27.200, 83.520], ["M6", 27.200, 89.280], ["M6", 27.200, 95.040], ["M6", 27.200, 100.800],
    ["M6", 27.200, 106.560], ["M6", 27.200, 112.320], ["M6", 27.200, 118.080], ["M6", 27.200, 123.840],
    ["M6", 30.080, 2.880], ["M6", 30.080, 8.640], ["M6", 30.080, 14.400], ["M6", 30.080, 20.160],
    ["M6", 30.080, 25.920], ["M6", 30.080, 31.680], ["M6", 30.080, 37.440], ["M6", 30.080, 43.200],
    ["M6", 30.080, 48.960], ["M6", 30.080, 54.720], ["M6", 30.080, 60.480], ["M6", 30.080, 66.240],
    ["M6", 30.080, 72.000], ["M6", 30.080, 77.760], ["M6", 30.080, 83.520], ["M6", 30.080, 89.280],
    ["M6", 30.080, 95.040], ["M6", 30.080, 100.800], ["M6", 30.080, 106.560], ["M6", 30.080, 112.320],
    ["M6", 30.080, 118.080], ["M6", 30.080, 123.840], ["M6", 32.960, 2.880], ["M6", 32.960, 8.640],
    ["M6", 32.960, 14.400], ["M6", 32.960, 20.160], ["M6", 32.960, 25.920], ["M6", 32.960, 31.680],
    ["M6", 32.960, 37.440], ["M6", 32.960, 43.200], ["M6", 32.960, 48.960], ["M6", 32.960, 54.720],
    ["M6", 32.960, 60.480], ["M6", 32.960, 66.240], ["M6", 32.960, 72.000], ["M6", 32.960, 77.760],
    ["M6", 32.960, 83.520], ["M6", 32.960, 89.280], ["M6", 32.960, 95.040], ["M6", 32.960, 100.800],
    ["M6", 32.960, 106.560], ["M6", 32.960, 112.320], ["M6", 32.960, 118.080], ["M6", 32.960, 123.840],
    ["M6", 35.840, 2.880], ["M6", 35.840, 8.640], ["M6", 35.840, 14.400], ["M6", 35.840, 20.160],
    ["M6", 35.840, 25.920], ["M6", 35.840, 31.680], ["M6", 35.840, 37.440], ["M6", 35.840, 43.200],
    ["M6", 35.840, 48.960], ["M6", 35.840, 54.720], ["M6", 35.840, 60.480], ["M6", 35.840, 66.240],
    ["M6", 35.840, 72.000], ["M6", 35.840, 77.760], ["M6", 35.840, 83.520], ["M6", 35.840, 89.280],
    ["M6", 35.840, 95.040], ["M6", 35.840, 100.800], ["M6", 35.840, 106.560], ["M6", 35.840, 112.320],
    ["M6", 35.840, 118.080], ["M6", 35.840, 123.840], ["M6", 38.720, 2.880], ["M6", 38.720, 8.640],
    ["M6", 38.720, 14.400], ["M6", 38.720, 20.160], ["M6", 38.720, 25.920], ["M6", 38.720, 31.680],
    ["M6", 38.720, 37.440], ["M6", 38.720, 43.200], ["M6", 38.720, 48.960], ["M6", 38.720, 54.720],
    ["M6", 38.720, 60.480], ["M6", 38.720, 66.240], ["M6", 38.720, 72.000], ["M6", 38.720, 77.760],
    ["M6", 38.720, 83.520], ["M6", 38.720, 89.280], ["M6", 38.720, 95.040], ["M6", 38.720, 100.800],
    ["M6", 38.720, 106.560], ["M6", 38.720, 112.320], ["M6", 38.720, 118.080], ["M6", 38.720, 123.840],
    ["M6", 41.600, 2.880], ["M6", 41.600, 8.640], ["M6", 41.600, 14.400], ["M6", 41.600, 20.160],
    ["M6", 41.600, 25.920], ["M6", 41.600, 31.680], ["M6", 41.600, 37.440], ["M6", 41.600, 43.200],
    ["M6", 41.600, 48.960], ["M6", 41.600, 54.720], ["M6", 41.600, 60.480], ["M6", 41.600, 66.240],
    ["M6", 41.600, 72.000], ["M6", 41.600, 77.760], ["M6", 41.600, 83.520], ["M6", 41.600, 89.280],
    ["M6", 41.600, 95.040], ["M6", 41.600, 100.800], ["M6", 41.600, 106.560], ["M6", 41.600, 112.320],
    ["M6", 41.600, 118.080], ["M6", 41.600, 123.840], ["M6", 44.480, 2.880], ["M6", 44.480, 8.640],
    ["M6", 44.480, 14.400], ["M6", 44.480, 20.160], ["M6", 44.480, 25.920], ["M6", 44.480, 31.680],
    ["M6", 44.480, 37.440], ["M6", 44.480, 43.200], ["M6", 44.480, 48.960], ["M6", 44.480, 54.720],
    ["M6", 44.480, 60.480], ["M6", 44.480, 66.240], ["M6", 44.480, 72.000], ["M6", 44.480, 77.760],
    ["M6", 44.480, 83.520], ["M6", 44.480, 89.280], ["M6", 44.480, 95.040], ["M6", 44.480, 100.800],
    ["M6", 44.480, 106.560], ["M6", 44.480, 112.320], ["M6", 44.480, 118.080], ["M6", 44.480, 123.840],
]
