# Feed points of the drop analysis, written by flow/dpc_tile/floorplan.tcl as
# build/dpc_tile/landings.toml and copied here by make update-sources.
[power]
sources.VDD = [["M6", 2.560, 1.977], ["M6", 2.560, 7.377], ["M6", 2.560, 12.777], ["M6", 2.560, 18.177], ["M6", 2.560, 23.577], ["M6", 2.560, 28.977], ["M6", 2.560, 34.377], ["M6", 2.560, 39.777], ["M6", 2.560, 45.177], ["M6", 2.560, 50.577], ["M6", 2.560, 55.977], ["M6", 2.560, 61.377], ["M6", 2.560, 66.777], ["M6", 2.560, 72.177], ["M6", 2.560, 77.577], ["M6", 2.560, 82.977], ["M6", 2.560, 88.377], ["M6", 12.800, 1.977], ["M6", 12.800, 7.377], ["M6", 12.800, 12.777], ["M6", 12.800, 18.177], ["M6", 12.800, 23.577], ["M6", 12.800, 28.977], ["M6", 12.800, 34.377], ["M6", 12.800, 39.777], ["M6", 12.800, 45.177], ["M6", 12.800, 50.577], ["M6", 12.800, 55.977], ["M6", 12.800, 61.377], ["M6", 12.800, 66.777], ["M6", 12.800, 72.177], ["M6", 12.800, 77.577], ["M6", 12.800, 82.977], ["M6", 12.800, 88.377], ["M6", 23.040, 1.977], ["M6", 23.040, 7.377], ["M6", 23.040, 12.777], ["M6", 23.040, 18.177], ["M6", 23.040, 23.577], ["M6", 23.040, 28.977], ["M6", 23.040, 34.377], ["M6", 23.040, 39.777], ["M6", 23.040, 45.177], ["M6", 23.040, 50.577], ["M6", 23.040, 55.977], ["M6", 23.040, 61.377], ["M6", 23.040, 66.777], ["M6", 23.040, 72.177], ["M6", 23.040, 77.577], ["M6", 23.040, 82.977], ["M6", 23.040, 88.377], ["M6", 33.280, 1.977], ["M6", 33.280, 7.377], ["M6", 33.280, 12.777], ["M6", 33.280, 18.177], ["M6", 33.280, 23.577], ["M6", 33.280, 28.977], ["M6", 33.280, 34.377], ["M6", 33.280, 39.777], ["M6", 33.280, 45.177], ["M6", 33.280, 50.577], ["M6", 33.280, 55.977], ["M6", 33.280, 61.377], ["M6", 33.280, 66.777], ["M6", 33.280, 72.177], ["M6", 33.280, 77.577], ["M6", 33.280, 82.977], ["M6", 33.280, 88.377], ["M6", 43.520, 1.977], ["M6", 43.520, 7.377], ["M6", 43.520, 12.777], ["M6", 43.520, 18.177], ["M6", 43.520, 23.577], ["M6", 43.520, 28.977], ["M6", 43.520, 34.377], ["M6", 43.520, 39.777], ["M6", 43.520, 45.177], ["M6", 43.520, 50.577], ["M6", 43.520, 55.977], ["M6", 43.520, 61.377], ["M6", 43.520, 66.777], ["M6", 43.520, 72.177], ["M6", 43.520, 77.577], ["M6", 43.520, 82.977], ["M6", 43.520, 88.377], ["M6", 53.760, 1.977], ["M6", 53.760, 7.377], ["M6", 53.760, 12.777], ["M6", 53.760, 18.177], ["M6", 53.760, 23.577], ["M6", 53.760, 28.977], ["M6", 53.760, 34.377], ["M6", 53.760, 39.777], ["M6", 53.760, 45.177], ["M6", 53.760, 50.577], ["M6", 53.760, 55.977], ["M6", 53.760, 61.377], ["M6", 53.760, 66.777], ["M6", 53.760, 72.177], ["M6", 53.760, 77.577], ["M6", 53.760, 82.977], ["M6", 53.760, 88.377], ["M6", 64.000, 1.977], ["M6", 64.000, 7.377], ["M6", 64.000, 12.777], ["M6", 64.000, 18.177], ["M6", 64.000, 23.577], ["M6", 64.000, 28.977], ["M6", 64.000, 34.377], ["M6", 64.000, 39.777], ["M6", 64.000, 45.177], ["M6", 64.000, 50.577], ["M6", 64.000, 55.977], ["M6", 64.000, 61.377], ["M6", 64.000, 66.777], ["M6", 64.000, 72.177], ["M6", 64.000, 77.577], ["M6", 64.000, 82.977], ["M6", 64.000, 88.377], ["M6", 74.240, 1.977], ["M6", 74.240, 7.377], ["M6", 74.240, 12.777], ["M6", 74.240, 18.177], ["M6", 74.240, 23.577], ["M6", 74.240, 28.977], ["M6", 74.240, 34.377], ["M6", 74.240, 39.777], ["M6", 74.240, 45.177], ["M6", 74.240, 50.577], ["M6", 74.240, 55.977], ["M6", 74.240, 61.377], ["M6", 74.240, 66.777], ["M6", 74.240, 72.177], ["M6", 74.240, 77.577], ["M6", 74.240, 82.977], ["M6", 74.240, 88.377], ["M6", 84.480, 1.977], ["M6", 84.480, 7.377], ["M6", 84.480, 12.777], ["M6", 84.480, 18.177], ["M6", 84.480, 23.577], ["M6", 84.480, 28.977], ["M6", 84.480, 34.377], ["M6", 84.480, 39.777], ["M6", 84.480, 45.177], ["M6", 84.480, 50.577], ["M6", 84.480, 55.977], ["M6", 84.480, 61.377], ["M6", 84.480, 66.777], ["M6", 84.480, 72.177], ["M6", 84.480, 77.577], ["M6", 84.480, 82.977], ["M6", 84.480, 88.377], ["M6", 94.720, 1.977], ["M6", 94.720, 7.377], ["M6", 94.720, 12.777], ["M6", 94.720, 18.177], ["M6", 94.720, 23.577], ["M6", 94.720, 28.977], ["M6", 94.720, 34.377], ["M6", 94.720, 39.777], ["M6", 94.720, 45.177], ["M6", 94.720, 50.577], ["M6", 94.720, 55.977], ["M6", 94.720, 61.377], ["M6", 94.720, 66.777], ["M6", 94.720, 72.177], ["M6", 94.720, 77.577], ["M6", 94.720, 82.977], ["M6", 94.720, 88.377], ["M6", 104.960, 1.977], ["M6", 104.960, 7.377], ["M6", 104.960, 12.777], ["M6", 104.960, 18.177], ["M6", 104.960, 23.577], ["M6", 104.960, 28.977], ["M6", 104.960, 34.377], ["M6", 104.960, 39.777], ["M6", 104.960, 45.177], ["M6", 104.960, 50.577], ["M6", 104.960, 55.977], ["M6", 104.960, 61.377], ["M6", 104.960, 66.777], ["M6", 104.960, 72.177], ["M6", 104.960, 77.577], ["M6", 104.960, 82.977], ["M6", 104.960, 88.377]]
sources.VSS = [["M6", 7.680, 1.593], ["M6", 7.680, 6.993], ["M6", 7.680, 12.393], ["M6", 7.680, 17.793], ["M6", 7.680, 23.193], ["M6", 7.680, 28.593], ["M6", 7.680, 33.993], ["M6", 7.680, 39.393], ["M6", 7.680, 44.793], ["M6", 7.680, 50.193], ["M6", 7.680, 55.593], ["M6", 7.680, 60.993], ["M6", 7.680, 66.393], ["M6", 7.680, 71.793], ["M6", 7.680, 77.193], ["M6", 7.680, 82.593], ["M6", 7.680, 87.993], ["M6", 17.920, 1.593], ["M6", 17.920, 6.993], ["M6", 17.920, 12.393], ["M6", 17.920, 17.793], ["M6", 17.920, 23.193], ["M6", 17.920, 28.593], ["M6", 17.920, 33.993], ["M6", 17.920, 39.393], ["M6", 17.920, 44.793], ["M6", 17.920, 50.193], ["M6", 17.920, 55.593], ["M6", 17.920, 60.993], ["M6", 17.920, 66.393], ["M6", 17.920, 71.793], ["M6", 17.920, 77.193], ["M6", 17.920, 82.593], ["M6", 17.920, 87.993], ["M6", 28.160, 1.593], ["M6", 28.160, 6.993], ["M6", 28.160, 12.393], ["M6", 28.160, 17.793], ["M6", 28.160, 23.193], ["M6", 28.160, 28.593], ["M6", 28.160, 33.993], ["M6", 28.160, 39.393], ["M6", 28.160, 44.793], ["M6", 28.160, 50.193], ["M6", 28.160, 55.593], ["M6", 28.160, 60.993], ["M6", 28.160, 66.393], ["M6", 28.160, 71.793], ["M6", 28.160, 77.193], ["M6", 28.160, 82.593], ["M6", 28.160, 87.993], ["M6", 38.400, 1.593], ["M6", 38.400, 6.993], ["M6", 38.400, 12.393], ["M6", 38.400, 17.793], ["M6", 38.400, 23.193], ["M6", 38.400, 28.593], ["M6", 38.400, 33.993], ["M6", 38.400, 39.393], ["M6", 38.400, 44.793], ["M6", 38.400, 50.193], ["M6", 38.400, 55.593], ["M6", 38.400, 60.993], ["M6", 38.400, 66.393], ["M6", 38.400, 71.793], ["M6", 38.400, 77.193], ["M6", 38.400, 82.593], ["M6", 38.400, 87.993], ["M6", 48.640, 1.593], ["M6", 48.640, 6.993], ["M6", 48.640, 12.393], ["M6", 48.640, 17.793], ["M6", 48.640, 23.193], ["M6", 48.640, 28.593], ["M6", 48.640, 33.993], ["M6", 48.640, 39.393], ["M6", 48.640, 44.793], ["M6", 48.640, 50.193], ["M6", 48.640, 55.593], ["M6", 48.640, 60.993], ["M6", 48.640, 66.393], ["M6", 48.640, 71.793], ["M6", 48.640, 77.193], ["M6", 48.640, 82.593], ["M6", 48.640, 87.993], ["M6", 58.880, 1.593], ["M6", 58.880, 6.993], ["M6", 58.880, 12.393], ["M6", 58.880, 17.793], ["M6", 58.880, 23.193], ["M6", 58.880, 28.593], ["M6", 58.880, 33.993], ["M6", 58.880, 39.393], ["M6", 58.880, 44.793], ["M6", 58.880, 50.193], ["M6", 58.880, 55.593], ["M6", 58.880, 60.993], ["M6", 58.880, 66.393], ["M6", 58.880, 71.793], ["M6", 58.880, 77.193], ["M6", 58.880, 82.593], ["M6", 58.880, 87.993], ["M6", 69.120, 1.593], ["M6", 69.120, 6.993], ["M6", 69.120, 12.393], ["M6", 69.120, 17.793], ["M6", 69.120, 23.193], ["M6", 69.120, 28.593], ["M6", 69.120, 33.993], ["M6", 69.120, 39.393], ["M6", 69.120, 44.793], ["M6", 69.120, 50.193], ["M6", 69.120, 55.593], ["M6", 69.120, 60.993], ["M6", 69.120, 66.393], ["M6", 69.120, 71.793], ["M6", 69.120, 77.193], ["M6", 69.120, 82.593], ["M6", 69.120, 87.993], ["M6", 79.360, 1.593], ["M6", 79.360, 6.993], ["M6", 79.360, 12.393], ["M6", 79.360, 17.793], ["M6", 79.360, 23.193], ["M6", 79.360, 28.593], ["M6", 79.360, 33.993], ["M6", 79.360, 39.393], ["M6", 79.360, 44.793], ["M6", 79.360, 50.193], ["M6", 79.360, 55.593], ["M6", 79.360, 60.993], ["M6", 79.360, 66.393], ["M6", 79.360, 71.793], ["M6", 79.360, 77.193], ["M6", 79.360, 82.593], ["M6", 79.360, 87.993], ["M6", 89.600, 1.593], ["M6", 89.600, 6.993], ["M6", 89.600, 12.393], ["M6", 89.600, 17.793], ["M6", 89.600, 23.193], ["M6", 89.600, 28.593], ["M6", 89.600, 33.993], ["M6", 89.600, 39.393], ["M6", 89.600, 44.793], ["M6", 89.600, 50.193], ["M6", 89.600, 55.593], ["M6", 89.600, 60.993], ["M6", 89.600, 66.393], ["M6", 89.600, 71.793], ["M6", 89.600, 77.193], ["M6", 89.600, 82.593], ["M6", 89.600, 87.993], ["M6", 99.840, 1.593], ["M6", 99.840, 6.993], ["M6", 99.840, 12.393], ["M6", 99.840, 17.793], ["M6", 99.840, 23.193], ["M6", 99.840, 28.593], ["M6", 99.840, 33.993], ["M6", 99.840, 39.393], ["M6", 99.840, 44.793], ["M6", 99.840, 50.193], ["M6", 99.840, 55.593], ["M6", 99.840, 60.993], ["M6", 99.840, 66.393], ["M6", 99.840, 71.793], ["M6", 99.840, 77.193], ["M6", 99.840, 82.593], ["M6", 99.840, 87.993]]
