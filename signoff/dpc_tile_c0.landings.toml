# Feed points of the drop analysis, written by the C0 tile's floorplan as
# build/dpc_tile_c0/landings.toml and copied here by make update-sources.
[power]
sources.VDD = [["M6", 2.560, 1.977], ["M6", 2.560, 7.377], ["M6", 2.560, 12.777], ["M6", 2.560, 18.177], ["M6", 2.560, 23.577], ["M6", 2.560, 28.977], ["M6", 2.560, 34.377], ["M6", 2.560, 39.777], ["M6", 2.560, 45.177], ["M6", 2.560, 50.577], ["M6", 2.560, 55.977], ["M6", 2.560, 61.377], ["M6", 2.560, 66.777], ["M6", 2.560, 72.177], ["M6", 2.560, 77.577], ["M6", 2.560, 82.977], ["M6", 2.560, 88.377], ["M6", 5.120, 1.977], ["M6", 5.120, 7.377], ["M6", 5.120, 12.777], ["M6", 5.120, 18.177], ["M6", 5.120, 23.577], ["M6", 5.120, 28.977], ["M6", 5.120, 34.377], ["M6", 5.120, 39.777], ["M6", 5.120, 45.177], ["M6", 5.120, 50.577], ["M6", 5.120, 55.977], ["M6", 5.120, 61.377], ["M6", 5.120, 66.777], ["M6", 5.120, 72.177], ["M6", 5.120, 77.577], ["M6", 5.120, 82.977], ["M6", 5.120, 88.377], ["M6", 7.680, 1.977], ["M6", 7.680, 7.377], ["M6", 7.680, 12.777], ["M6", 7.680, 18.177], ["M6", 7.680, 23.577], ["M6", 7.680, 28.977], ["M6", 7.680, 34.377], ["M6", 7.680, 39.777], ["M6", 7.680, 45.177], ["M6", 7.680, 50.577], ["M6", 7.680, 55.977], ["M6", 7.680, 61.377], ["M6", 7.680, 66.777], ["M6", 7.680, 72.177], ["M6", 7.680, 77.577], ["M6", 7.680, 82.977], ["M6", 7.680, 88.377], ["M6", 10.240, 1.977], ["M6", 10.240, 7.377], ["M6", 10.240, 12.777], ["M6", 10.240, 18.177], ["M6", 10.240, 23.577], ["M6", 10.240, 28.977], ["M6", 10.240, 34.377], ["M6", 10.240, 39.777], ["M6", 10.240, 45.177], ["M6", 10.240, 50.577], ["M6", 10.240, 55.977], ["M6", 10.240, 61.377], ["M6", 10.240, 66.777], ["M6", 10.240, 72.177], ["M6", 10.240, 77.577], ["M6", 10.240, 82.977], ["M6", 10.240, 88.377], ["M6", 12.800, 1.977], ["M6", 12.800, 7.377], ["M6", 12.800, 12.777], ["M6", 12.800, 18.177], ["M6", 12.800, 23.577], ["M6", 12.800, 28.977], ["M6", 12.800, 34.377], ["M6", 12.800, 39.777], ["M6", 12.800, 45.177], ["M6", 12.800, 50.577], ["M6", 12.800, 55.977], ["M6", 12.800, 61.377], ["M6", 12.800, 66.777], ["M6", 12.800, 72.177], ["M6", 12.800, 77.577], ["M6", 12.800, 82.977], ["M6", 12.800, 88.377], ["M6", 15.360, 1.977], ["M6", 15.360, 7.377], ["M6", 15.360, 12.777], ["M6", 15.360, 18.177], ["M6", 15.360, 23.577], ["M6", 15.360, 28.977], ["M6", 15.360, 34.377], ["M6", 15.360, 39.777], ["M6", 15.360, 45.177], ["M6", 15.360, 50.577], ["M6", 15.360, 55.977], ["M6", 15.360, 61.377], ["M6", 15.360, 66.777], ["M6", 15.360, 72.177], ["M6", 15.360, 77.577], ["M6", 15.360, 82.977], ["M6", 15.360, 88.377], ["M6", 17.920, 1.977], ["M6", 17.920, 7.377], ["M6", 17.920, 12.777], ["M6", 17.920, 18.177], ["M6", 17.920, 23.577], ["M6", 17.920, 28.977], ["M6", 17.920, 34.377], ["M6", 17.920, 39.777], ["M6", 17.920, 45.177], ["M6", 17.920, 50.577], ["M6", 17.920, 55.977], ["M6", 17.920, 61.377], ["M6", 17.920, 66.777], ["M6", 17.920, 72.177], ["M6", 17.920, 77.577], ["M6", 17.920, 82.977], ["M6", 17.920, 88.377], ["M6", 20.480, 1.977], ["M6", 20.480, 7.377], ["M6", 20.480, 12.777], ["M6", 20.480, 18.177], ["M6", 20.480, 23.577], ["M6", 20.480, 28.977], ["M6", 20.480, 34.377], ["M6", 20.480, 39.777], ["M6", 20.480, 45.177], ["M6", 20.480, 50.577], ["M6", 20.480, 55.977], ["M6", 20.480, 61.377], ["M6", 20.480, 66.777], ["M6", 20.480, 72.177], ["M6", 20.480, 77.577], ["M6", 20.480, 82.977], ["M6", 20.480, 88.377], ["M6", 23.040, 1.977], ["M6", 23.040, 7.377], ["M6", 23.040, 12.777], ["M6", 23.040, 18.177], ["M6", 23.040, 23.577], ["M6", 23.040, 28.977], ["M6", 23.040, 34.377], ["M6", 23.040, 39.777], ["M6", 23.040, 45.177], ["M6", 23.040, 50.577], ["M6", 23.040, 55.977], ["M6", 23.040, 61.377], ["M6", 23.040, 66.777], ["M6", 23.040, 72.177], ["M6", 23.040, 77.577], ["M6", 23.040, 82.977], ["M6", 23.040, 88.377], ["M6", 25.600, 1.977], ["M6", 25.600, 7.377], ["M6", 25.600, 12.777], ["M6", 25.600, 18.177], ["M6", 25.600, 23.577], ["M6", 25.600, 28.977], ["M6", 25.600, 34.377], ["M6", 25.600, 39.777], ["M6", 25.600, 45.177], ["M6", 25.600, 50.577], ["M6", 25.600, 55.977], ["M6", 25.600, 61.377], ["M6", 25.600, 66.777], ["M6", 25.600, 72.177], ["M6", 25.600, 77.577], ["M6", 25.600, 82.977], ["M6", 25.600, 88.377], ["M6", 28.160, 1.977], ["M6", 28.160, 7.377], ["M6", 28.160, 12.777], ["M6", 28.160, 18.177], ["M6", 28.160, 23.577], ["M6", 28.160, 28.977], ["M6", 28.160, 34.377], ["M6", 28.160, 39.777], ["M6", 28.160, 45.177], ["M6", 28.160, 50.577], ["M6", 28.160, 55.977], ["M6", 28.160, 61.377], ["M6", 28.160, 66.777], ["M6", 28.160, 72.177], ["M6", 28.160, 77.577], ["M6", 28.160, 82.977], ["M6", 28.160, 88.377], ["M6", 30.720, 1.977], ["M6", 30.720, 7.377], ["M6", 30.720, 12.777], ["M6", 30.720, 18.177], ["M6", 30.720, 23.577], ["M6", 30.720, 28.977], ["M6", 30.720, 34.377], ["M6", 30.720, 39.777], ["M6", 30.720, 45.177], ["M6", 30.720, 50.577], ["M6", 30.720, 55.977], ["M6", 30.720, 61.377], ["M6", 30.720, 66.777], ["M6", 30.720, 72.177], ["M6", 30.720, 77.577], ["M6", 30.720, 82.977], ["M6", 30.720, 88.377], ["M6", 33.280, 1.977], ["M6", 33.280, 7.377], ["M6", 33.280, 12.777], ["M6", 33.280, 18.177], ["M6", 33.280, 23.577], ["M6", 33.280, 28.977], ["M6", 33.280, 34.377], ["M6", 33.280, 39.777], ["M6", 33.280, 45.177], ["M6", 33.280, 50.577], ["M6", 33.280, 55.977], ["M6", 33.280, 61.377], ["M6", 33.280, 66.777], ["M6", 33.280, 72.177], ["M6", 33.280, 77.577], ["M6", 33.280, 82.977], ["M6", 33.280, 88.377], ["M6", 35.840, 1.977], ["M6", 35.840, 7.377], ["M6", 35.840, 12.777], ["M6", 35.840, 18.177], ["M6", 35.840, 23.577], ["M6", 35.840, 28.977], ["M6", 35.840, 34.377], ["M6", 35.840, 39.777], ["M6", 35.840, 45.177], ["M6", 35.840, 50.577], ["M6", 35.840, 55.977], ["M6", 35.840, 61.377], ["M6", 35.840, 66.777], ["M6", 35.840, 72.177], ["M6", 35.840, 77.577], ["M6", 35.840, 82.977], ["M6", 35.840, 88.377], ["M6", 38.400, 1.977], ["M6", 38.400, 7.377], ["M6", 38.400, 12.777], ["M6", 38.400, 18.177], ["M6", 38.400, 23.577], ["M6", 38.400, 28.977], ["M6", 38.400, 34.377], ["M6", 38.400, 39.777], ["M6", 38.400, 45.177], ["M6", 38.400, 50.577], ["M6", 38.400, 55.977], ["M6", 38.400, 61.377], ["M6", 38.400, 66.777], ["M6", 38.400, 72.177], ["M6", 38.400, 77.577], ["M6", 38.400, 82.977], ["M6", 38.400, 88.377], ["M6", 40.960, 1.977], ["M6", 40.960, 7.377], ["M6", 40.960, 12.777], ["M6", 40.960, 18.177], ["M6", 40.960, 23.577], ["M6", 40.960, 28.977], ["M6", 40.960, 34.377], ["M6", 40.960, 39.777], ["M6", 40.960, 45.177], ["M6", 40.960, 50.577], ["M6", 40.960, 55.977], ["M6", 40.960, 61.377], ["M6", 40.960, 66.777], ["M6", 40.960, 72.177], ["M6", 40.960, 77.577], ["M6", 40.960, 82.977], ["M6", 40.960, 88.377], ["M6", 43.520, 1.977], ["M6", 43.520, 7.377], ["M6", 43.520, 12.777], ["M6", 43.520, 18.177], ["M6", 43.520, 23.577], ["M6", 43.520, 28.977], ["M6", 43.520, 34.377], ["M6", 43.520, 39.777], ["M6", 43.520, 45.177], ["M6", 43.520, 50.577], ["M6", 43.520, 55.977], ["M6", 43.520, 61.377], ["M6", 43.520, 66.777], ["M6", 43.520, 72.177], ["M6", 43.520, 77.577], ["M6", 43.520, 82.977], ["M6", 43.520, 88.377], ["M6", 46.080, 1.977], ["M6", 46.080, 7.377], ["M6", 46.080, 12.777], ["M6", 46.080, 18.177], ["M6", 46.080, 23.577], ["M6", 46.080, 28.977], ["M6", 46.080, 34.377], ["M6", 46.080, 39.777], ["M6", 46.080, 45.177], ["M6", 46.080, 50.577], ["M6", 46.080, 55.977], ["M6", 46.080, 61.377], ["M6", 46.080, 66.777], ["M6", 46.080, 72.177], ["M6", 46.080, 77.577], ["M6", 46.080, 82.977], ["M6", 46.080, 88.377], ["M6", 48.640, 1.977], ["M6", 48.640, 7.377], ["M6", 48.640, 12.777], ["M6", 48.640, 18.177], ["M6", 48.640, 23.577], ["M6", 48.640, 28.977], ["M6", 48.640, 34.377], ["M6", 48.640, 39.777], ["M6", 48.640, 45.177], ["M6", 48.640, 50.577], ["M6", 48.640, 55.977], ["M6", 48.640, 61.377], ["M6", 48.640, 66.777], ["M6", 48.640, 72.177], ["M6", 48.640, 77.577], ["M6", 48.640, 82.977], ["M6", 48.640, 88.377], ["M6", 51.200, 1.977], ["M6", 51.200, 7.377], ["M6", 51.200, 12.777], ["M6", 51.200, 18.177], ["M6", 51.200, 23.577], ["M6", 51.200, 28.977], ["M6", 51.200, 34.377], ["M6", 51.200, 39.777], ["M6", 51.200, 45.177], ["M6", 51.200, 50.577], ["M6", 51.200, 55.977], ["M6", 51.200, 61.377], ["M6", 51.200, 66.777], ["M6", 51.200, 72.177], ["M6", 51.200, 77.577], ["M6", 51.200, 82.977], ["M6", 51.200, 88.377], ["M6", 53.760, 1.977], ["M6", 53.760, 7.377], ["M6", 53.760, 12.777], ["M6", 53.760, 18.177], ["M6", 53.760, 23.577], ["M6", 53.760, 28.977], ["M6", 53.760, 34.377], ["M6", 53.760, 39.777], ["M6", 53.760, 45.177], ["M6", 53.760, 50.577], ["M6", 53.760, 55.977], ["M6", 53.760, 61.377], ["M6", 53.760, 66.777], ["M6", 53.760, 72.177], ["M6", 53.760, 77.577], ["M6", 53.760, 82.977], ["M6", 53.760, 88.377], ["M6", 56.320, 1.977], ["M6", 56.320, 7.377], ["M6", 56.320, 12.777], ["M6", 56.320, 18.177], ["M6", 56.320, 23.577], ["M6", 56.320, 28.977], ["M6", 56.320, 34.377], ["M6", 56.320, 39.777], ["M6", 56.320, 45.177], ["M6", 56.320, 50.577], ["M6", 56.320, 55.977], ["M6", 56.320, 61.377], ["M6", 56.320, 66.777], ["M6", 56.320, 72.177], ["M6", 56.320, 77.577], ["M6", 56.320, 82.977], ["M6", 56.320, 88.377], ["M6", 58.880, 1.977], ["M6", 58.880, 7.377], ["M6", 58.880, 12.777], ["M6", 58.880, 18.177], ["M6", 58.880, 23.577], ["M6", 58.880, 28.977], ["M6", 58.880, 34.377], ["M6", 58.880, 39.777], ["M6", 58.880, 45.177], ["M6", 58.880, 50.577], ["M6", 58.880, 55.977], ["M6", 58.880, 61.377], ["M6", 58.880, 66.777], ["M6", 58.880, 72.177], ["M6", 58.880, 77.577], ["M6", 58.880, 82.977], ["M6", 58.880, 88.377], ["M6", 61.440, 1.977], ["M6", 61.440, 7.377], ["M6", 61.440, 12.777], ["M6", 61.440, 18.177], ["M6", 61.440, 23.577], ["M6", 61.440, 28.977], ["M6", 61.440, 34.377], ["M6", 61.440, 39.777], ["M6", 61.440, 45.177], ["M6", 61.440, 50.577], ["M6", 61.440, 55.977], ["M6", 61.440, 61.377], ["M6", 61.440, 66.777], ["M6", 61.440, 72.177], ["M6", 61.440, 77.577], ["M6", 61.440, 82.977], ["M6", 61.440, 88.377], ["M6", 64.000, 1.977], ["M6", 64.000, 7.377], ["M6", 64.000, 12.777], ["M6", 64.000, 18.177], ["M6", 64.000, 23.577], ["M6", 64.000, 28.977], ["M6", 64.000, 34.377], ["M6", 64.000, 39.777], ["M6", 64.000, 45.177], ["M6", 64.000, 50.577], ["M6", 64.000, 55.977], ["M6", 64.000, 61.377], ["M6", 64.000, 66.777], ["M6", 64.000, 72.177], ["M6", 64.000, 77.577], ["M6", 64.000, 82.977], ["M6", 64.000, 88.377], ["M6", 66.560, 1.977], ["M6", 66.560, 7.377], ["M6", 66.560, 12.777], ["M6", 66.560, 18.177], ["M6", 66.560, 23.577], ["M6", 66.560, 28.977], ["M6", 66.560, 34.377], ["M6", 66.560, 39.777], ["M6", 66.560, 45.177], ["M6", 66.560, 50.577], ["M6", 66.560, 55.977], ["M6", 66.560, 61.377], ["M6", 66.560, 66.777], ["M6", 66.560, 72.177], ["M6", 66.560, 77.577], ["M6", 66.560, 82.977], ["M6", 66.560, 88.377], ["M6", 69.120, 1.977], ["M6", 69.120, 7.377], ["M6", 69.120, 12.777], ["M6", 69.120, 18.177], ["M6", 69.120, 23.577], ["M6", 69.120, 28.977], ["M6", 69.120, 34.377], ["M6", 69.120, 39.777], ["M6", 69.120, 45.177], ["M6", 69.120, 50.577], ["M6", 69.120, 55.977], ["M6", 69.120, 61.377], ["M6", 69.120, 66.777], ["M6", 69.120, 72.177], ["M6", 69.120, 77.577], ["M6", 69.120, 82.977], ["M6", 69.120, 88.377], ["M6", 71.680, 1.977], ["M6", 71.680, 7.377], ["M6", 71.680, 12.777], ["M6", 71.680, 18.177], ["M6", 71.680, 23.577], ["M6", 71.680, 28.977], ["M6", 71.680, 34.377], ["M6", 71.680, 39.777], ["M6", 71.680, 45.177], ["M6", 71.680, 50.577], ["M6", 71.680, 55.977], ["M6", 71.680, 61.377], ["M6", 71.680, 66.777], ["M6", 71.680, 72.177], ["M6", 71.680, 77.577], ["M6", 71.680, 82.977], ["M6", 71.680, 88.377], ["M6", 74.240, 1.977], ["M6", 74.240, 7.377], ["M6", 74.240, 12.777], ["M6", 74.240, 18.177], ["M6", 74.240, 23.577], ["M6", 74.240, 28.977], ["M6", 74.240, 34.377], ["M6", 74.240, 39.777], ["M6", 74.240, 45.177], ["M6", 74.240, 50.577], ["M6", 74.240, 55.977], ["M6", 74.240, 61.377], ["M6", 74.240, 66.777], ["M6", 74.240, 72.177], ["M6", 74.240, 77.577], ["M6", 74.240, 82.977], ["M6", 74.240, 88.377], ["M6", 76.800, 1.977], ["M6", 76.800, 7.377], ["M6", 76.800, 12.777], ["M6", 76.800, 18.177], ["M6", 76.800, 23.577], ["M6", 76.800, 28.977], ["M6", 76.800, 34.377], ["M6", 76.800, 39.777], ["M6", 76.800, 45.177], ["M6", 76.800, 50.577], ["M6", 76.800, 55.977], ["M6", 76.800, 61.377], ["M6", 76.800, 66.777], ["M6", 76.800, 72.177], ["M6", 76.800, 77.577], ["M6", 76.800, 82.977], ["M6", 76.800, 88.377], ["M6", 79.360, 1.977], ["M6", 79.360, 7.377], ["M6", 79.360, 12.777], ["M6", 79.360, 18.177], ["M6", 79.360, 23.577], ["M6", 79.360, 28.977], ["M6", 79.360, 34.377], ["M6", 79.360, 39.777], ["M6", 79.360, 45.177], ["M6", 79.360, 50.577], ["M6", 79.360, 55.977], ["M6", 79.360, 61.377], ["M6", 79.360, 66.777], ["M6", 79.360, 72.177], ["M6", 79.360, 77.577], ["M6", 79.360, 82.977], ["M6", 79.360, 88.377], ["M6", 81.920, 1.977], ["M6", 81.920, 7.377], ["M6", 81.920, 12.777], ["M6", 81.920, 18.177], ["M6", 81.920, 23.577], ["M6", 81.920, 28.977], ["M6", 81.920, 34.377], ["M6", 81.920, 39.777], ["M6", 81.920, 45.177], ["M6", 81.920, 50.577], ["M6", 81.920, 55.977], ["M6", 81.920, 61.377], ["M6", 81.920, 66.777], ["M6", 81.920, 72.177], ["M6", 81.920, 77.577], ["M6", 81.920, 82.977], ["M6", 81.920, 88.377], ["M6", 84.480, 1.977], ["M6", 84.480, 7.377], ["M6", 84.480, 12.777], ["M6", 84.480, 18.177], ["M6", 84.480, 23.577], ["M6", 84.480, 28.977], ["M6", 84.480, 34.377], ["M6", 84.480, 39.777], ["M6", 84.480, 45.177], ["M6", 84.480, 50.577], ["M6", 84.480, 55.977], ["M6", 84.480, 61.377], ["M6", 84.480, 66.777], ["M6", 84.480, 72.177], ["M6", 84.480, 77.577], ["M6", 84.480, 82.977], ["M6", 84.480, 88.377], ["M6", 87.040, 1.977], ["M6", 87.040, 7.377], ["M6", 87.040, 12.777], ["M6", 87.040, 18.177], ["M6", 87.040, 23.577], ["M6", 87.040, 28.977], ["M6", 87.040, 34.377], ["M6", 87.040, 39.777], ["M6", 87.040, 45.177], ["M6", 87.040, 50.577], ["M6", 87.040, 55.977], ["M6", 87.040, 61.377], ["M6", 87.040, 66.777], ["M6", 87.040, 72.177], ["M6", 87.040, 77.577], ["M6", 87.040, 82.977], ["M6", 87.040, 88.377], ["M6", 89.600, 1.977], ["M6", 89.600, 7.377], ["M6", 89.600, 12.777], ["M6", 89.600, 18.177], ["M6", 89.600, 23.577], ["M6", 89.600, 28.977], ["M6", 89.600, 34.377], ["M6", 89.600, 39.777], ["M6", 89.600, 45.177], ["M6", 89.600, 50.577], ["M6", 89.600, 55.977], ["M6", 89.600, 61.377], ["M6", 89.600, 66.777], ["M6", 89.600, 72.177], ["M6", 89.600, 77.577], ["M6", 89.600, 82.977], ["M6", 89.600, 88.377], ["M6", 92.160, 1.977], ["M6", 92.160, 7.377], ["M6", 92.160, 12.777], ["M6", 92.160, 18.177], ["M6", 92.160, 23.577], ["M6", 92.160, 28.977], ["M6", 92.160, 34.377], ["M6", 92.160, 39.777], ["M6", 92.160, 45.177], ["M6", 92.160, 50.577], ["M6", 92.160, 55.977], ["M6", 92.160, 61.377], ["M6", 92.160, 66.777], ["M6", 92.160, 72.177], ["M6", 92.160, 77.577], ["M6", 92.160, 82.977], ["M6", 92.160, 88.377], ["M6", 94.720, 1.977], ["M6", 94.720, 7.377], ["M6", 94.720, 12.777], ["M6", 94.720, 18.177], ["M6", 94.720, 23.577], ["M6", 94.720, 28.977], ["M6", 94.720, 34.377], ["M6", 94.720, 39.777], ["M6", 94.720, 45.177], ["M6", 94.720, 50.577], ["M6", 94.720, 55.977], ["M6", 94.720, 61.377], ["M6", 94.720, 66.777], ["M6", 94.720, 72.177], ["M6", 94.720, 77.577], ["M6", 94.720, 82.977], ["M6", 94.720, 88.377], ["M6", 97.280, 1.977], ["M6", 97.280, 7.377], ["M6", 97.280, 12.777], ["M6", 97.280, 18.177], ["M6", 97.280, 23.577], ["M6", 97.280, 28.977], ["M6", 97.280, 34.377], ["M6", 97.280, 39.777], ["M6", 97.280, 45.177], ["M6", 97.280, 50.577], ["M6", 97.280, 55.977], ["M6", 97.280, 61.377], ["M6", 97.280, 66.777], ["M6", 97.280, 72.177], ["M6", 97.280, 77.577], ["M6", 97.280, 82.977], ["M6", 97.280, 88.377], ["M6", 99.840, 1.977], ["M6", 99.840, 7.377], ["M6", 99.840, 12.777], ["M6", 99.840, 18.177], ["M6", 99.840, 23.577], ["M6", 99.840, 28.977], ["M6", 99.840, 34.377], ["M6", 99.840, 39.777], ["M6", 99.840, 45.177], ["M6", 99.840, 50.577], ["M6", 99.840, 55.977], ["M6", 99.840, 61.377], ["M6", 99.840, 66.777], ["M6", 99.840, 72.177], ["M6", 99.840, 77.577], ["M6", 99.840, 82.977], ["M6", 99.840, 88.377], ["M6", 102.400, 1.977], ["M6", 102.400, 7.377], ["M6", 102.400, 12.777], ["M6", 102.400, 18.177], ["M6", 102.400, 23.577], ["M6", 102.400, 28.977], ["M6", 102.400, 34.377], ["M6", 102.400, 39.777], ["M6", 102.400, 45.177], ["M6", 102.400, 50.577], ["M6", 102.400, 55.977], ["M6", 102.400, 61.377], ["M6", 102.400, 66.777], ["M6", 102.400, 72.177], ["M6", 102.400, 77.577], ["M6", 102.400, 82.977], ["M6", 102.400, 88.377], ["M6", 104.960, 1.977], ["M6", 104.960, 7.377], ["M6", 104.960, 12.777], ["M6", 104.960, 18.177], ["M6", 104.960, 23.577], ["M6", 104.960, 28.977], ["M6", 104.960, 34.377], ["M6", 104.960, 39.777], ["M6", 104.960, 45.177], ["M6", 104.960, 50.577], ["M6", 104.960, 55.977], ["M6", 104.960, 61.377], ["M6", 104.960, 66.777], ["M6", 104.960, 72.177], ["M6", 104.960, 77.577], ["M6", 104.960, 82.977], ["M6", 104.960, 88.377], ["M6", 107.520, 1.977], ["M6", 107.520, 7.377], ["M6", 107.520, 12.777], ["M6", 107.520, 18.177], ["M6", 107.520, 23.577], ["M6", 107.520, 28.977], ["M6", 107.520, 34.377], ["M6", 107.520, 39.777], ["M6", 107.520, 45.177], ["M6", 107.520, 50.577], ["M6", 107.520, 55.977], ["M6", 107.520, 61.377], ["M6", 107.520, 66.777], ["M6", 107.520, 72.177], ["M6", 107.520, 77.577], ["M6", 107.520, 82.977], ["M6", 107.520, 88.377]]
sources.VSS = [["M6", 3.840, 1.593], ["M6", 3.840, 6.993], ["M6", 3.840, 12.393], ["M6", 3.840, 17.793], ["M6", 3.840, 23.193], ["M6", 3.840, 28.593], ["M6", 3.840, 33.993], ["M6", 3.840, 39.393], ["M6", 3.840, 44.793], ["M6", 3.840, 50.193], ["M6", 3.840, 55.593], ["M6", 3.840, 60.993], ["M6", 3.840, 66.393], ["M6", 3.840, 71.793], ["M6", 3.840, 77.193], ["M6", 3.840, 82.593], ["M6", 3.840, 87.993], ["M6", 6.400, 1.593], ["M6", 6.400, 6.993], ["M6", 6.400, 12.393], ["M6", 6.400, 17.793], ["M6", 6.400, 23.193], ["M6", 6.400, 28.593], ["M6", 6.400, 33.993], ["M6", 6.400, 39.393], ["M6", 6.400, 44.793], ["M6", 6.400, 50.193], ["M6", 6.400, 55.593], ["M6", 6.400, 60.993], ["M6", 6.400, 66.393], ["M6", 6.400, 71.793], ["M6", 6.400, 77.193], ["M6", 6.400, 82.593], ["M6", 6.400, 87.993], ["M6", 8.960, 1.593], ["M6", 8.960, 6.993], ["M6", 8.960, 12.393], ["M6", 8.960, 17.793], ["M6", 8.960, 23.193], ["M6", 8.960, 28.593], ["M6", 8.960, 33.993], ["M6", 8.960, 39.393], ["M6", 8.960, 44.793], ["M6", 8.960, 50.193], ["M6", 8.960, 55.593], ["M6", 8.960, 60.993], ["M6", 8.960, 66.393], ["M6", 8.960, 71.793], ["M6", 8.960, 77.193], ["M6", 8.960, 82.593], ["M6", 8.960, 87.993], ["M6", 11.520, 1.593], ["M6", 11.520, 6.993], ["M6", 11.520, 12.393], ["M6", 11.520, 17.793], ["M6", 11.520, 23.193], ["M6", 11.520, 28.593], ["M6", 11.520, 33.993], ["M6", 11.520, 39.393], ["M6", 11.520, 44.793], ["M6", 11.520, 50.193], ["M6", 11.520, 55.593], ["M6", 11.520, 60.993], ["M6", 11.520, 66.393], ["M6", 11.520, 71.793], ["M6", 11.520, 77.193], ["M6", 11.520, 82.593], ["M6", 11.520, 87.993], ["M6", 14.080, 1.593], ["M6", 14.080, 6.993], ["M6", 14.080, 12.393], ["M6", 14.080, 17.793], ["M6", 14.080, 23.193], ["M6", 14.080, 28.593], ["M6", 14.080, 33.993], ["M6", 14.080, 39.393], ["M6", 14.080, 44.793], ["M6", 14.080, 50.193], ["M6", 14.080, 55.593], ["M6", 14.080, 60.993], ["M6", 14.080, 66.393], ["M6", 14.080, 71.793], ["M6", 14.080, 77.193], ["M6", 14.080, 82.593], ["M6", 14.080, 87.993], ["M6", 16.640, 1.593], ["M6", 16.640, 6.993], ["M6", 16.640, 12.393], ["M6", 16.640, 17.793], ["M6", 16.640, 23.193], ["M6", 16.640, 28.593], ["M6", 16.640, 33.993], ["M6", 16.640, 39.393], ["M6", 16.640, 44.793], ["M6", 16.640, 50.193], ["M6", 16.640, 55.593], ["M6", 16.640, 60.993], ["M6", 16.640, 66.393], ["M6", 16.640, 71.793], ["M6", 16.640, 77.193], ["M6", 16.640, 82.593], ["M6", 16.640, 87.993], ["M6", 19.200, 1.593], ["M6", 19.200, 6.993], ["M6", 19.200, 12.393], ["M6", 19.200, 17.793], ["M6", 19.200, 23.193], ["M6", 19.200, 28.593], ["M6", 19.200, 33.993], ["M6", 19.200, 39.393], ["M6", 19.200, 44.793], ["M6", 19.200, 50.193], ["M6", 19.200, 55.593], ["M6", 19.200, 60.993], ["M6", 19.200, 66.393], ["M6", 19.200, 71.793], ["M6", 19.200, 77.193], ["M6", 19.200, 82.593], ["M6", 19.200, 87.993], ["M6", 21.760, 1.593], ["M6", 21.760, 6.993], ["M6", 21.760, 12.393], ["M6", 21.760, 17.793], ["M6", 21.760, 23.193], ["M6", 21.760, 28.593], ["M6", 21.760, 33.993], ["M6", 21.760, 39.393], ["M6", 21.760, 44.793], ["M6", 21.760, 50.193], ["M6", 21.760, 55.593], ["M6", 21.760, 60.993], ["M6", 21.760, 66.393], ["M6", 21.760, 71.793], ["M6", 21.760, 77.193], ["M6", 21.760, 82.593], ["M6", 21.760, 87.993], ["M6", 24.320, 1.593], ["M6", 24.320, 6.993], ["M6", 24.320, 12.393], ["M6", 24.320, 17.793], ["M6", 24.320, 23.193], ["M6", 24.320, 28.593], ["M6", 24.320, 33.993], ["M6", 24.320, 39.393], ["M6", 24.320, 44.793], ["M6", 24.320, 50.193], ["M6", 24.320, 55.593], ["M6", 24.320, 60.993], ["M6", 24.320, 66.393], ["M6", 24.320, 71.793], ["M6", 24.320, 77.193], ["M6", 24.320, 82.593], ["M6", 24.320, 87.993], ["M6", 26.880, 1.593], ["M6", 26.880, 6.993], ["M6", 26.880, 12.393], ["M6", 26.880, 17.793], ["M6", 26.880, 23.193], ["M6", 26.880, 28.593], ["M6", 26.880, 33.993], ["M6", 26.880, 39.393], ["M6", 26.880, 44.793], ["M6", 26.880, 50.193], ["M6", 26.880, 55.593], ["M6", 26.880, 60.993], ["M6", 26.880, 66.393], ["M6", 26.880, 71.793], ["M6", 26.880, 77.193], ["M6", 26.880, 82.593], ["M6", 26.880, 87.993], ["M6", 29.440, 1.593], ["M6", 29.440, 6.993], ["M6", 29.440, 12.393], ["M6", 29.440, 17.793], ["M6", 29.440, 23.193], ["M6", 29.440, 28.593], ["M6", 29.440, 33.993], ["M6", 29.440, 39.393], ["M6", 29.440, 44.793], ["M6", 29.440, 50.193], ["M6", 29.440, 55.593], ["M6", 29.440, 60.993], ["M6", 29.440, 66.393], ["M6", 29.440, 71.793], ["M6", 29.440, 77.193], ["M6", 29.440, 82.593], ["M6", 29.440, 87.993], ["M6", 32.000, 1.593], ["M6", 32.000, 6.993], ["M6", 32.000, 12.393], ["M6", 32.000, 17.793], ["M6", 32.000, 23.193], ["M6", 32.000, 28.593], ["M6", 32.000, 33.993], ["M6", 32.000, 39.393], ["M6", 32.000, 44.793], ["M6", 32.000, 50.193], ["M6", 32.000, 55.593], ["M6", 32.000, 60.993], ["M6", 32.000, 66.393], ["M6", 32.000, 71.793], ["M6", 32.000, 77.193], ["M6", 32.000, 82.593], ["M6", 32.000, 87.993], ["M6", 34.560, 1.593], ["M6", 34.560, 6.993], ["M6", 34.560, 12.393], ["M6", 34.560, 17.793], ["M6", 34.560, 23.193], ["M6", 34.560, 28.593], ["M6", 34.560, 33.993], ["M6", 34.560, 39.393], ["M6", 34.560, 44.793], ["M6", 34.560, 50.193], ["M6", 34.560, 55.593], ["M6", 34.560, 60.993], ["M6", 34.560, 66.393], ["M6", 34.560, 71.793], ["M6", 34.560, 77.193], ["M6", 34.560, 82.593], ["M6", 34.560, 87.993], ["M6", 37.120, 1.593], ["M6", 37.120, 6.993], ["M6", 37.120, 12.393], ["M6", 37.120, 17.793], ["M6", 37.120, 23.193], ["M6", 37.120, 28.593], ["M6", 37.120, 33.993], ["M6", 37.120, 39.393], ["M6", 37.120, 44.793], ["M6", 37.120, 50.193], ["M6", 37.120, 55.593], ["M6", 37.120, 60.993], ["M6", 37.120, 66.393], ["M6", 37.120, 71.793], ["M6", 37.120, 77.193], ["M6", 37.120, 82.593], ["M6", 37.120, 87.993], ["M6", 39.680, 1.593], ["M6", 39.680, 6.993], ["M6", 39.680, 12.393], ["M6", 39.680, 17.793], ["M6", 39.680, 23.193], ["M6", 39.680, 28.593], ["M6", 39.680, 33.993], ["M6", 39.680, 39.393], ["M6", 39.680, 44.793], ["M6", 39.680, 50.193], ["M6", 39.680, 55.593], ["M6", 39.680, 60.993], ["M6", 39.680, 66.393], ["M6", 39.680, 71.793], ["M6", 39.680, 77.193], ["M6", 39.680, 82.593], ["M6", 39.680, 87.993], ["M6", 42.240, 1.593], ["M6", 42.240, 6.993], ["M6", 42.240, 12.393], ["M6", 42.240, 17.793], ["M6", 42.240, 23.193], ["M6", 42.240, 28.593], ["M6", 42.240, 33.993], ["M6", 42.240, 39.393], ["M6", 42.240, 44.793], ["M6", 42.240, 50.193], ["M6", 42.240, 55.593], ["M6", 42.240, 60.993], ["M6", 42.240, 66.393], ["M6", 42.240, 71.793], ["M6", 42.240, 77.193], ["M6", 42.240, 82.593], ["M6", 42.240, 87.993], ["M6", 44.800, 1.593], ["M6", 44.800, 6.993], ["M6", 44.800, 12.393], ["M6", 44.800, 17.793], ["M6", 44.800, 23.193], ["M6", 44.800, 28.593], ["M6", 44.800, 33.993], ["M6", 44.800, 39.393], ["M6", 44.800, 44.793], ["M6", 44.800, 50.193], ["M6", 44.800, 55.593], ["M6", 44.800, 60.993], ["M6", 44.800, 66.393], ["M6", 44.800, 71.793], ["M6", 44.800, 77.193], ["M6", 44.800, 82.593], ["M6", 44.800, 87.993], ["M6", 47.360, 1.593], ["M6", 47.360, 6.993], ["M6", 47.360, 12.393], ["M6", 47.360, 17.793], ["M6", 47.360, 23.193], ["M6", 47.360, 28.593], ["M6", 47.360, 33.993], ["M6", 47.360, 39.393], ["M6", 47.360, 44.793], ["M6", 47.360, 50.193], ["M6", 47.360, 55.593], ["M6", 47.360, 60.993], ["M6", 47.360, 66.393], ["M6", 47.360, 71.793], ["M6", 47.360, 77.193], ["M6", 47.360, 82.593], ["M6", 47.360, 87.993], ["M6", 49.920, 1.593], ["M6", 49.920, 6.993], ["M6", 49.920, 12.393], ["M6", 49.920, 17.793], ["M6", 49.920, 23.193], ["M6", 49.920, 28.593], ["M6", 49.920, 33.993], ["M6", 49.920, 39.393], ["M6", 49.920, 44.793], ["M6", 49.920, 50.193], ["M6", 49.920, 55.593], ["M6", 49.920, 60.993], ["M6", 49.920, 66.393], ["M6", 49.920, 71.793], ["M6", 49.920, 77.193], ["M6", 49.920, 82.593], ["M6", 49.920, 87.993], ["M6", 52.480, 1.593], ["M6", 52.480, 6.993], ["M6", 52.480, 12.393], ["M6", 52.480, 17.793], ["M6", 52.480, 23.193], ["M6", 52.480, 28.593], ["M6", 52.480, 33.993], ["M6", 52.480, 39.393], ["M6", 52.480, 44.793], ["M6", 52.480, 50.193], ["M6", 52.480, 55.593], ["M6", 52.480, 60.993], ["M6", 52.480, 66.393], ["M6", 52.480, 71.793], ["M6", 52.480, 77.193], ["M6", 52.480, 82.593], ["M6", 52.480, 87.993], ["M6", 55.040, 1.593], ["M6", 55.040, 6.993], ["M6", 55.040, 12.393], ["M6", 55.040, 17.793], ["M6", 55.040, 23.193], ["M6", 55.040, 28.593], ["M6", 55.040, 33.993], ["M6", 55.040, 39.393], ["M6", 55.040, 44.793], ["M6", 55.040, 50.193], ["M6", 55.040, 55.593], ["M6", 55.040, 60.993], ["M6", 55.040, 66.393], ["M6", 55.040, 71.793], ["M6", 55.040, 77.193], ["M6", 55.040, 82.593], ["M6", 55.040, 87.993], ["M6", 57.600, 1.593], ["M6", 57.600, 6.993], ["M6", 57.600, 12.393], ["M6", 57.600, 17.793], ["M6", 57.600, 23.193], ["M6", 57.600, 28.593], ["M6", 57.600, 33.993], ["M6", 57.600, 39.393], ["M6", 57.600, 44.793], ["M6", 57.600, 50.193], ["M6", 57.600, 55.593], ["M6", 57.600, 60.993], ["M6", 57.600, 66.393], ["M6", 57.600, 71.793], ["M6", 57.600, 77.193], ["M6", 57.600, 82.593], ["M6", 57.600, 87.993], ["M6", 60.160, 1.593], ["M6", 60.160, 6.993], ["M6", 60.160, 12.393], ["M6", 60.160, 17.793], ["M6", 60.160, 23.193], ["M6", 60.160, 28.593], ["M6", 60.160, 33.993], ["M6", 60.160, 39.393], ["M6", 60.160, 44.793], ["M6", 60.160, 50.193], ["M6", 60.160, 55.593], ["M6", 60.160, 60.993], ["M6", 60.160, 66.393], ["M6", 60.160, 71.793], ["M6", 60.160, 77.193], ["M6", 60.160, 82.593], ["M6", 60.160, 87.993], ["M6", 62.720, 1.593], ["M6", 62.720, 6.993], ["M6", 62.720, 12.393], ["M6", 62.720, 17.793], ["M6", 62.720, 23.193], ["M6", 62.720, 28.593], ["M6", 62.720, 33.993], ["M6", 62.720, 39.393], ["M6", 62.720, 44.793], ["M6", 62.720, 50.193], ["M6", 62.720, 55.593], ["M6", 62.720, 60.993], ["M6", 62.720, 66.393], ["M6", 62.720, 71.793], ["M6", 62.720, 77.193], ["M6", 62.720, 82.593], ["M6", 62.720, 87.993], ["M6", 65.280, 1.593], ["M6", 65.280, 6.993], ["M6", 65.280, 12.393], ["M6", 65.280, 17.793], ["M6", 65.280, 23.193], ["M6", 65.280, 28.593], ["M6", 65.280, 33.993], ["M6", 65.280, 39.393], ["M6", 65.280, 44.793], ["M6", 65.280, 50.193], ["M6", 65.280, 55.593], ["M6", 65.280, 60.993], ["M6", 65.280, 66.393], ["M6", 65.280, 71.793], ["M6", 65.280, 77.193], ["M6", 65.280, 82.593], ["M6", 65.280, 87.993], ["M6", 67.840, 1.593], ["M6", 67.840, 6.993], ["M6", 67.840, 12.393], ["M6", 67.840, 17.793], ["M6", 67.840, 23.193], ["M6", 67.840, 28.593], ["M6", 67.840, 33.993], ["M6", 67.840, 39.393], ["M6", 67.840, 44.793], ["M6", 67.840, 50.193], ["M6", 67.840, 55.593], ["M6", 67.840, 60.993], ["M6", 67.840, 66.393], ["M6", 67.840, 71.793], ["M6", 67.840, 77.193], ["M6", 67.840, 82.593], ["M6", 67.840, 87.993], ["M6", 70.400, 1.593], ["M6", 70.400, 6.993], ["M6", 70.400, 12.393], ["M6", 70.400, 17.793], ["M6", 70.400, 23.193], ["M6", 70.400, 28.593], ["M6", 70.400, 33.993], ["M6", 70.400, 39.393], ["M6", 70.400, 44.793], ["M6", 70.400, 50.193], ["M6", 70.400, 55.593], ["M6", 70.400, 60.993], ["M6", 70.400, 66.393], ["M6", 70.400, 71.793], ["M6", 70.400, 77.193], ["M6", 70.400, 82.593], ["M6", 70.400, 87.993], ["M6", 72.960, 1.593], ["M6", 72.960, 6.993], ["M6", 72.960, 12.393], ["M6", 72.960, 17.793], ["M6", 72.960, 23.193], ["M6", 72.960, 28.593], ["M6", 72.960, 33.993], ["M6", 72.960, 39.393], ["M6", 72.960, 44.793], ["M6", 72.960, 50.193], ["M6", 72.960, 55.593], ["M6", 72.960, 60.993], ["M6", 72.960, 66.393], ["M6", 72.960, 71.793], ["M6", 72.960, 77.193], ["M6", 72.960, 82.593], ["M6", 72.960, 87.993], ["M6", 75.520, 1.593], ["M6", 75.520, 6.993], ["M6", 75.520, 12.393], ["M6", 75.520, 17.793], ["M6", 75.520, 23.193], ["M6", 75.520, 28.593], ["M6", 75.520, 33.993], ["M6", 75.520, 39.393], ["M6", 75.520, 44.793], ["M6", 75.520, 50.193], ["M6", 75.520, 55.593], ["M6", 75.520, 60.993], ["M6", 75.520, 66.393], ["M6", 75.520, 71.793], ["M6", 75.520, 77.193], ["M6", 75.520, 82.593], ["M6", 75.520, 87.993], ["M6", 78.080, 1.593], ["M6", 78.080, 6.993], ["M6", 78.080, 12.393], ["M6", 78.080, 17.793], ["M6", 78.080, 23.193], ["M6", 78.080, 28.593], ["M6", 78.080, 33.993], ["M6", 78.080, 39.393], ["M6", 78.080, 44.793], ["M6", 78.080, 50.193], ["M6", 78.080, 55.593], ["M6", 78.080, 60.993], ["M6", 78.080, 66.393], ["M6", 78.080, 71.793], ["M6", 78.080, 77.193], ["M6", 78.080, 82.593], ["M6", 78.080, 87.993], ["M6", 80.640, 1.593], ["M6", 80.640, 6.993], ["M6", 80.640, 12.393], ["M6", 80.640, 17.793], ["M6", 80.640, 23.193], ["M6", 80.640, 28.593], ["M6", 80.640, 33.993], ["M6", 80.640, 39.393], ["M6", 80.640, 44.793], ["M6", 80.640, 50.193], ["M6", 80.640, 55.593], ["M6", 80.640, 60.993], ["M6", 80.640, 66.393], ["M6", 80.640, 71.793], ["M6", 80.640, 77.193], ["M6", 80.640, 82.593], ["M6", 80.640, 87.993], ["M6", 83.200, 1.593], ["M6", 83.200, 6.993], ["M6", 83.200, 12.393], ["M6", 83.200, 17.793], ["M6", 83.200, 23.193], ["M6", 83.200, 28.593], ["M6", 83.200, 33.993], ["M6", 83.200, 39.393], ["M6", 83.200, 44.793], ["M6", 83.200, 50.193], ["M6", 83.200, 55.593], ["M6", 83.200, 60.993], ["M6", 83.200, 66.393], ["M6", 83.200, 71.793], ["M6", 83.200, 77.193], ["M6", 83.200, 82.593], ["M6", 83.200, 87.993], ["M6", 85.760, 1.593], ["M6", 85.760, 6.993], ["M6", 85.760, 12.393], ["M6", 85.760, 17.793], ["M6", 85.760, 23.193], ["M6", 85.760, 28.593], ["M6", 85.760, 33.993], ["M6", 85.760, 39.393], ["M6", 85.760, 44.793], ["M6", 85.760, 50.193], ["M6", 85.760, 55.593], ["M6", 85.760, 60.993], ["M6", 85.760, 66.393], ["M6", 85.760, 71.793], ["M6", 85.760, 77.193], ["M6", 85.760, 82.593], ["M6", 85.760, 87.993], ["M6", 88.320, 1.593], ["M6", 88.320, 6.993], ["M6", 88.320, 12.393], ["M6", 88.320, 17.793], ["M6", 88.320, 23.193], ["M6", 88.320, 28.593], ["M6", 88.320, 33.993], ["M6", 88.320, 39.393], ["M6", 88.320, 44.793], ["M6", 88.320, 50.193], ["M6", 88.320, 55.593], ["M6", 88.320, 60.993], ["M6", 88.320, 66.393], ["M6", 88.320, 71.793], ["M6", 88.320, 77.193], ["M6", 88.320, 82.593], ["M6", 88.320, 87.993], ["M6", 90.880, 1.593], ["M6", 90.880, 6.993], ["M6", 90.880, 12.393], ["M6", 90.880, 17.793], ["M6", 90.880, 23.193], ["M6", 90.880, 28.593], ["M6", 90.880, 33.993], ["M6", 90.880, 39.393], ["M6", 90.880, 44.793], ["M6", 90.880, 50.193], ["M6", 90.880, 55.593], ["M6", 90.880, 60.993], ["M6", 90.880, 66.393], ["M6", 90.880, 71.793], ["M6", 90.880, 77.193], ["M6", 90.880, 82.593], ["M6", 90.880, 87.993], ["M6", 93.440, 1.593], ["M6", 93.440, 6.993], ["M6", 93.440, 12.393], ["M6", 93.440, 17.793], ["M6", 93.440, 23.193], ["M6", 93.440, 28.593], ["M6", 93.440, 33.993], ["M6", 93.440, 39.393], ["M6", 93.440, 44.793], ["M6", 93.440, 50.193], ["M6", 93.440, 55.593], ["M6", 93.440, 60.993], ["M6", 93.440, 66.393], ["M6", 93.440, 71.793], ["M6", 93.440, 77.193], ["M6", 93.440, 82.593], ["M6", 93.440, 87.993], ["M6", 96.000, 1.593], ["M6", 96.000, 6.993], ["M6", 96.000, 12.393], ["M6", 96.000, 17.793], ["M6", 96.000, 23.193], ["M6", 96.000, 28.593], ["M6", 96.000, 33.993], ["M6", 96.000, 39.393], ["M6", 96.000, 44.793], ["M6", 96.000, 50.193], ["M6", 96.000, 55.593], ["M6", 96.000, 60.993], ["M6", 96.000, 66.393], ["M6", 96.000, 71.793], ["M6", 96.000, 77.193], ["M6", 96.000, 82.593], ["M6", 96.000, 87.993], ["M6", 98.560, 1.593], ["M6", 98.560, 6.993], ["M6", 98.560, 12.393], ["M6", 98.560, 17.793], ["M6", 98.560, 23.193], ["M6", 98.560, 28.593], ["M6", 98.560, 33.993], ["M6", 98.560, 39.393], ["M6", 98.560, 44.793], ["M6", 98.560, 50.193], ["M6", 98.560, 55.593], ["M6", 98.560, 60.993], ["M6", 98.560, 66.393], ["M6", 98.560, 71.793], ["M6", 98.560, 77.193], ["M6", 98.560, 82.593], ["M6", 98.560, 87.993], ["M6", 101.120, 1.593], ["M6", 101.120, 6.993], ["M6", 101.120, 12.393], ["M6", 101.120, 17.793], ["M6", 101.120, 23.193], ["M6", 101.120, 28.593], ["M6", 101.120, 33.993], ["M6", 101.120, 39.393], ["M6", 101.120, 44.793], ["M6", 101.120, 50.193], ["M6", 101.120, 55.593], ["M6", 101.120, 60.993], ["M6", 101.120, 66.393], ["M6", 101.120, 71.793], ["M6", 101.120, 77.193], ["M6", 101.120, 82.593], ["M6", 101.120, 87.993], ["M6", 103.680, 1.593], ["M6", 103.680, 6.993], ["M6", 103.680, 12.393], ["M6", 103.680, 17.793], ["M6", 103.680, 23.193], ["M6", 103.680, 28.593], ["M6", 103.680, 33.993], ["M6", 103.680, 39.393], ["M6", 103.680, 44.793], ["M6", 103.680, 50.193], ["M6", 103.680, 55.593], ["M6", 103.680, 60.993], ["M6", 103.680, 66.393], ["M6", 103.680, 71.793], ["M6", 103.680, 77.193], ["M6", 103.680, 82.593], ["M6", 103.680, 87.993], ["M6", 106.240, 1.593], ["M6", 106.240, 6.993], ["M6", 106.240, 12.393], ["M6", 106.240, 17.793], ["M6", 106.240, 23.193], ["M6", 106.240, 28.593], ["M6", 106.240, 33.993], ["M6", 106.240, 39.393], ["M6", 106.240, 44.793], ["M6", 106.240, 50.193], ["M6", 106.240, 55.593], ["M6", 106.240, 60.993], ["M6", 106.240, 66.393], ["M6", 106.240, 71.793], ["M6", 106.240, 77.193], ["M6", 106.240, 82.593], ["M6", 106.240, 87.993]]
