# Feed points of the drop analysis, written by the C0 top's floorplan as
# build/dpc_c0/bumps.toml and copied here by make update-sources.
[power]
sources.VDD = [["M9", 18.000, 14.000], ["M9", 18.000, 20.000], ["M9", 18.000, 26.000], ["M9", 26.000, 14.000], ["M9", 26.000, 20.000], ["M9", 26.000, 26.000], ["M9", 98.000, 14.000], ["M9", 98.000, 20.000], ["M9", 98.000, 26.000], ["M9", 106.000, 14.000], ["M9", 106.000, 20.000], ["M9", 106.000, 26.000], ["M9", 178.000, 14.000], ["M9", 178.000, 20.000], ["M9", 178.000, 26.000], ["M9", 186.000, 14.000], ["M9", 186.000, 20.000], ["M9", 186.000, 26.000], ["M9", 258.000, 14.000], ["M9", 258.000, 20.000], ["M9", 258.000, 26.000], ["M9", 266.000, 14.000], ["M9", 266.000, 20.000], ["M9", 266.000, 26.000], ["M9", 338.000, 14.000], ["M9", 338.000, 20.000], ["M9", 338.000, 26.000], ["M9", 346.000, 14.000], ["M9", 346.000, 20.000], ["M9", 346.000, 26.000], ["M9", 418.000, 14.000], ["M9", 418.000, 20.000], ["M9", 418.000, 26.000], ["M9", 426.000, 14.000], ["M9", 426.000, 20.000], ["M9", 426.000, 26.000], ["M9", 58.000, 54.000], ["M9", 58.000, 60.000], ["M9", 58.000, 66.000], ["M9", 66.000, 54.000], ["M9", 66.000, 60.000], ["M9", 66.000, 66.000], ["M9", 138.000, 54.000], ["M9", 138.000, 60.000], ["M9", 138.000, 66.000], ["M9", 146.000, 54.000], ["M9", 146.000, 60.000], ["M9", 146.000, 66.000], ["M9", 218.000, 54.000], ["M9", 218.000, 60.000], ["M9", 218.000, 66.000], ["M9", 226.000, 54.000], ["M9", 226.000, 60.000], ["M9", 226.000, 66.000], ["M9", 298.000, 54.000], ["M9", 298.000, 60.000], ["M9", 298.000, 66.000], ["M9", 306.000, 54.000], ["M9", 306.000, 60.000], ["M9", 306.000, 66.000], ["M9", 378.000, 54.000], ["M9", 378.000, 60.000], ["M9", 378.000, 66.000], ["M9", 386.000, 54.000], ["M9", 386.000, 60.000], ["M9", 386.000, 66.000], ["M9", 18.000, 94.000], ["M9", 18.000, 100.000], ["M9", 18.000, 106.000], ["M9", 26.000, 94.000], ["M9", 26.000, 100.000], ["M9", 26.000, 106.000], ["M9", 98.000, 94.000], ["M9", 98.000, 100.000], ["M9", 98.000, 106.000], ["M9", 106.000, 94.000], ["M9", 106.000, 100.000], ["M9", 106.000, 106.000], ["M9", 178.000, 94.000], ["M9", 178.000, 100.000], ["M9", 178.000, 106.000], ["M9", 186.000, 94.000], ["M9", 186.000, 100.000], ["M9", 186.000, 106.000], ["M9", 258.000, 94.000], ["M9", 258.000, 100.000], ["M9", 258.000, 106.000], ["M9", 266.000, 94.000], ["M9", 266.000, 100.000], ["M9", 266.000, 106.000], ["M9", 338.000, 94.000], ["M9", 338.000, 100.000], ["M9", 338.000, 106.000], ["M9", 346.000, 94.000], ["M9", 346.000, 100.000], ["M9", 346.000, 106.000], ["M9", 418.000, 94.000], ["M9", 418.000, 100.000], ["M9", 418.000, 106.000], ["M9", 426.000, 94.000], ["M9", 426.000, 100.000], ["M9", 426.000, 106.000], ["M9", 58.000, 134.000], ["M9", 58.000, 140.000], ["M9", 58.000, 146.000], ["M9", 66.000, 134.000], ["M9", 66.000, 140.000], ["M9", 66.000, 146.000], ["M9", 138.000, 134.000], ["M9", 138.000, 140.000], ["M9", 138.000, 146.000], ["M9", 146.000, 134.000], ["M9", 146.000, 140.000], ["M9", 146.000, 146.000], ["M9", 218.000, 134.000], ["M9", 218.000, 140.000], ["M9", 218.000, 146.000], ["M9", 226.000, 134.000], ["M9", 226.000, 140.000], ["M9", 226.000, 146.000], ["M9", 298.000, 134.000], ["M9", 298.000, 140.000], ["M9", 298.000, 146.000], ["M9", 306.000, 134.000], ["M9", 306.000, 140.000], ["M9", 306.000, 146.000], ["M9", 378.000, 134.000], ["M9", 378.000, 140.000], ["M9", 378.000, 146.000], ["M9", 386.000, 134.000], ["M9", 386.000, 140.000], ["M9", 386.000, 146.000], ["M9", 18.000, 174.000], ["M9", 18.000, 180.000], ["M9", 18.000, 186.000], ["M9", 26.000, 174.000], ["M9", 26.000, 180.000], ["M9", 26.000, 186.000], ["M9", 98.000, 174.000], ["M9", 98.000, 180.000], ["M9", 98.000, 186.000], ["M9", 106.000, 174.000], ["M9", 106.000, 180.000], ["M9", 106.000, 186.000], ["M9", 178.000, 174.000], ["M9", 178.000, 180.000], ["M9", 178.000, 186.000], ["M9", 186.000, 174.000], ["M9", 186.000, 180.000], ["M9", 186.000, 186.000], ["M9", 258.000, 174.000], ["M9", 258.000, 180.000], ["M9", 258.000, 186.000], ["M9", 266.000, 174.000], ["M9", 266.000, 180.000], ["M9", 266.000, 186.000], ["M9", 338.000, 174.000], ["M9", 338.000, 180.000], ["M9", 338.000, 186.000], ["M9", 346.000, 174.000], ["M9", 346.000, 180.000], ["M9", 346.000, 186.000], ["M9", 418.000, 174.000], ["M9", 418.000, 180.000], ["M9", 418.000, 186.000], ["M9", 426.000, 174.000], ["M9", 426.000, 180.000], ["M9", 426.000, 186.000]]
sources.VSS = [["M9", 54.000, 14.000], ["M9", 54.000, 20.000], ["M9", 54.000, 26.000], ["M9", 62.000, 14.000], ["M9", 62.000, 20.000], ["M9", 62.000, 26.000], ["M9", 134.000, 14.000], ["M9", 134.000, 20.000], ["M9", 134.000, 26.000], ["M9", 142.000, 14.000], ["M9", 142.000, 20.000], ["M9", 142.000, 26.000], ["M9", 214.000, 14.000], ["M9", 214.000, 20.000], ["M9", 214.000, 26.000], ["M9", 222.000, 14.000], ["M9", 222.000, 20.000], ["M9", 222.000, 26.000], ["M9", 294.000, 14.000], ["M9", 294.000, 20.000], ["M9", 294.000, 26.000], ["M9", 302.000, 14.000], ["M9", 302.000, 20.000], ["M9", 302.000, 26.000], ["M9", 374.000, 14.000], ["M9", 374.000, 20.000], ["M9", 374.000, 26.000], ["M9", 382.000, 14.000], ["M9", 382.000, 20.000], ["M9", 382.000, 26.000], ["M9", 14.000, 54.000], ["M9", 14.000, 60.000], ["M9", 14.000, 66.000], ["M9", 22.000, 54.000], ["M9", 22.000, 60.000], ["M9", 22.000, 66.000], ["M9", 94.000, 54.000], ["M9", 94.000, 60.000], ["M9", 94.000, 66.000], ["M9", 102.000, 54.000], ["M9", 102.000, 60.000], ["M9", 102.000, 66.000], ["M9", 174.000, 54.000], ["M9", 174.000, 60.000], ["M9", 174.000, 66.000], ["M9", 182.000, 54.000], ["M9", 182.000, 60.000], ["M9", 182.000, 66.000], ["M9", 254.000, 54.000], ["M9", 254.000, 60.000], ["M9", 254.000, 66.000], ["M9", 262.000, 54.000], ["M9", 262.000, 60.000], ["M9", 262.000, 66.000], ["M9", 334.000, 54.000], ["M9", 334.000, 60.000], ["M9", 334.000, 66.000], ["M9", 342.000, 54.000], ["M9", 342.000, 60.000], ["M9", 342.000, 66.000], ["M9", 414.000, 54.000], ["M9", 414.000, 60.000], ["M9", 414.000, 66.000], ["M9", 422.000, 54.000], ["M9", 422.000, 60.000], ["M9", 422.000, 66.000], ["M9", 54.000, 94.000], ["M9", 54.000, 100.000], ["M9", 54.000, 106.000], ["M9", 62.000, 94.000], ["M9", 62.000, 100.000], ["M9", 62.000, 106.000], ["M9", 134.000, 94.000], ["M9", 134.000, 100.000], ["M9", 134.000, 106.000], ["M9", 142.000, 94.000], ["M9", 142.000, 100.000], ["M9", 142.000, 106.000], ["M9", 214.000, 94.000], ["M9", 214.000, 100.000], ["M9", 214.000, 106.000], ["M9", 222.000, 94.000], ["M9", 222.000, 100.000], ["M9", 222.000, 106.000], ["M9", 294.000, 94.000], ["M9", 294.000, 100.000], ["M9", 294.000, 106.000], ["M9", 302.000, 94.000], ["M9", 302.000, 100.000], ["M9", 302.000, 106.000], ["M9", 374.000, 94.000], ["M9", 374.000, 100.000], ["M9", 374.000, 106.000], ["M9", 382.000, 94.000], ["M9", 382.000, 100.000], ["M9", 382.000, 106.000], ["M9", 14.000, 134.000], ["M9", 14.000, 140.000], ["M9", 14.000, 146.000], ["M9", 22.000, 134.000], ["M9", 22.000, 140.000], ["M9", 22.000, 146.000], ["M9", 94.000, 134.000], ["M9", 94.000, 140.000], ["M9", 94.000, 146.000], ["M9", 102.000, 134.000], ["M9", 102.000, 140.000], ["M9", 102.000, 146.000], ["M9", 174.000, 134.000], ["M9", 174.000, 140.000], ["M9", 174.000, 146.000], ["M9", 182.000, 134.000], ["M9", 182.000, 140.000], ["M9", 182.000, 146.000], ["M9", 254.000, 134.000], ["M9", 254.000, 140.000], ["M9", 254.000, 146.000], ["M9", 262.000, 134.000], ["M9", 262.000, 140.000], ["M9", 262.000, 146.000], ["M9", 334.000, 134.000], ["M9", 334.000, 140.000], ["M9", 334.000, 146.000], ["M9", 342.000, 134.000], ["M9", 342.000, 140.000], ["M9", 342.000, 146.000], ["M9", 414.000, 134.000], ["M9", 414.000, 140.000], ["M9", 414.000, 146.000], ["M9", 422.000, 134.000], ["M9", 422.000, 140.000], ["M9", 422.000, 146.000], ["M9", 54.000, 174.000], ["M9", 54.000, 180.000], ["M9", 54.000, 186.000], ["M9", 62.000, 174.000], ["M9", 62.000, 180.000], ["M9", 62.000, 186.000], ["M9", 134.000, 174.000], ["M9", 134.000, 180.000], ["M9", 134.000, 186.000], ["M9", 142.000, 174.000], ["M9", 142.000, 180.000], ["M9", 142.000, 186.000], ["M9", 214.000, 174.000], ["M9", 214.000, 180.000], ["M9", 214.000, 186.000], ["M9", 222.000, 174.000], ["M9", 222.000, 180.000], ["M9", 222.000, 186.000], ["M9", 294.000, 174.000], ["M9", 294.000, 180.000], ["M9", 294.000, 186.000], ["M9", 302.000, 174.000], ["M9", 302.000, 180.000], ["M9", 302.000, 186.000], ["M9", 374.000, 174.000], ["M9", 374.000, 180.000], ["M9", 374.000, 186.000], ["M9", 382.000, 174.000], ["M9", 382.000, 180.000], ["M9", 382.000, 186.000]]
