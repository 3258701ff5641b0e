# Written by flow/bumps.tcl from 2_floorplan.odb: M9 strap points under each bump pad
[power]
sources.VDD = [
  ["M9", 22.036, 12.000],
  ["M9", 22.036, 14.000],
  ["M9", 22.036, 16.000],
  ["M9", 22.036, 18.000],
  ["M9", 22.036, 20.000],
  ["M9", 22.036, 22.000],
  ["M9", 22.036, 24.000],
  ["M9", 22.036, 26.000],
  ["M9", 22.036, 28.000],
  ["M9", 14.036, 12.000],
  ["M9", 14.036, 14.000],
  ["M9", 14.036, 16.000],
  ["M9", 14.036, 18.000],
  ["M9", 14.036, 20.000],
  ["M9", 14.036, 22.000],
  ["M9", 14.036, 24.000],
  ["M9", 14.036, 26.000],
  ["M9", 14.036, 28.000],
  ["M9", 22.036, 92.000],
  ["M9", 22.036, 94.000],
  ["M9", 22.036, 96.000],
  ["M9", 22.036, 98.000],
  ["M9", 22.036, 100.000],
  ["M9", 22.036, 102.000],
  ["M9", 22.036, 104.000],
  ["M9", 22.036, 106.000],
  ["M9", 22.036, 108.000],
  ["M9", 14.036, 92.000],
  ["M9", 14.036, 94.000],
  ["M9", 14.036, 96.000],
  ["M9", 14.036, 98.000],
  ["M9", 14.036, 100.000],
  ["M9", 14.036, 102.000],
  ["M9", 14.036, 104.000],
  ["M9", 14.036, 106.000],
  ["M9", 14.036, 108.000],
  ["M9", 62.036, 52.000],
  ["M9", 62.036, 54.000],
  ["M9", 62.036, 56.000],
  ["M9", 62.036, 58.000],
  ["M9", 62.036, 60.000],
  ["M9", 62.036, 62.000],
  ["M9", 62.036, 64.000],
  ["M9", 62.036, 66.000],
  ["M9", 62.036, 68.000],
  ["M9", 54.036, 52.000],
  ["M9", 54.036, 54.000],
  ["M9", 54.036, 56.000],
  ["M9", 54.036, 58.000],
  ["M9", 54.036, 60.000],
  ["M9", 54.036, 62.000],
  ["M9", 54.036, 64.000],
  ["M9", 54.036, 66.000],
  ["M9", 54.036, 68.000],
  ["M9", 62.036, 132.000],
  ["M9", 62.036, 134.000],
  ["M9", 62.036, 136.000],
  ["M9", 62.036, 138.000],
  ["M9", 62.036, 140.000],
  ["M9", 62.036, 142.000],
  ["M9", 62.036, 144.000],
  ["M9", 54.036, 132.000],
  ["M9", 54.036, 134.000],
  ["M9", 54.036, 136.000],
  ["M9", 54.036, 138.000],
  ["M9", 54.036, 140.000],
  ["M9", 54.036, 142.000],
  ["M9", 54.036, 144.000],
  ["M9", 102.036, 12.000],
  ["M9", 102.036, 14.000],
  ["M9", 102.036, 16.000],
  ["M9", 102.036, 18.000],
  ["M9", 102.036, 20.000],
  ["M9", 102.036, 22.000],
  ["M9", 102.036, 24.000],
  ["M9", 102.036, 26.000],
  ["M9", 102.036, 28.000],
  ["M9", 94.036, 12.000],
  ["M9", 94.036, 14.000],
  ["M9", 94.036, 16.000],
  ["M9", 94.036, 18.000],
  ["M9", 94.036, 20.000],
  ["M9", 94.036, 22.000],
  ["M9", 94.036, 24.000],
  ["M9", 94.036, 26.000],
  ["M9", 94.036, 28.000],
  ["M9", 102.036, 92.000],
  ["M9", 102.036, 94.000],
  ["M9", 102.036, 96.000],
  ["M9", 102.036, 98.000],
  ["M9", 102.036, 100.000],
  ["M9", 102.036, 102.000],
  ["M9", 102.036, 104.000],
  ["M9", 102.036, 106.000],
  ["M9", 102.036, 108.000],
  ["M9", 94.036, 92.000],
  ["M9", 94.036, 94.000],
  ["M9", 94.036, 96.000],
  ["M9", 94.036, 98.000],
  ["M9", 94.036, 100.000],
  ["M9", 94.036, 102.000],
  ["M9", 94.036, 104.000],
  ["M9", 94.036, 106.000],
  ["M9", 94.036, 108.000],
  ["M9", 142.036, 52.000],
  ["M9", 142.036, 54.000],
  ["M9", 142.036, 56.000],
  ["M9", 142.036, 58.000],
  ["M9", 142.036, 60.000],
  ["M9", 142.036, 62.000],
  ["M9", 142.036, 64.000],
  ["M9", 142.036, 66.000],
  ["M9", 142.036, 68.000],
  ["M9", 134.036, 52.000],
  ["M9", 134.036, 54.000],
  ["M9", 134.036, 56.000],
  ["M9", 134.036, 58.000],
  ["M9", 134.036, 60.000],
  ["M9", 134.036, 62.000],
  ["M9", 134.036, 64.000],
  ["M9", 134.036, 66.000],
  ["M9", 134.036, 68.000],
  ["M9", 142.036, 132.000],
  ["M9", 142.036, 134.000],
  ["M9", 142.036, 136.000],
  ["M9", 142.036, 138.000],
  ["M9", 142.036, 140.000],
  ["M9", 142.036, 142.000],
  ["M9", 142.036, 144.000],
  ["M9", 134.036, 132.000],
  ["M9", 134.036, 134.000],
  ["M9", 134.036, 136.000],
  ["M9", 134.036, 138.000],
  ["M9", 134.036, 140.000],
  ["M9", 134.036, 142.000],
  ["M9", 134.036, 144.000],
  ["M9", 182.036, 12.000],
  ["M9", 182.036, 14.000],
  ["M9", 182.036, 16.000],
  ["M9", 182.036, 18.000],
  ["M9", 182.036, 20.000],
  ["M9", 182.036, 22.000],
  ["M9", 182.036, 24.000],
  ["M9", 182.036, 26.000],
  ["M9", 182.036, 28.000],
  ["M9", 174.036, 12.000],
  ["M9", 174.036, 14.000],
  ["M9", 174.036, 16.000],
  ["M9", 174.036, 18.000],
  ["M9", 174.036, 20.000],
  ["M9", 174.036, 22.000],
  ["M9", 174.036, 24.000],
  ["M9", 174.036, 26.000],
  ["M9", 174.036, 28.000],
  ["M9", 182.036, 92.000],
  ["M9", 182.036, 94.000],
  ["M9", 182.036, 96.000],
  ["M9", 182.036, 98.000],
  ["M9", 182.036, 100.000],
  ["M9", 182.036, 102.000],
  ["M9", 182.036, 104.000],
  ["M9", 182.036, 106.000],
  ["M9", 182.036, 108.000],
  ["M9", 174.036, 92.000],
  ["M9", 174.036, 94.000],
  ["M9", 174.036, 96.000],
  ["M9", 174.036, 98.000],
  ["M9", 174.036, 100.000],
  ["M9", 174.036, 102.000],
  ["M9", 174.036, 104.000],
  ["M9", 174.036, 106.000],
  ["M9", 174.036, 108.000],
  ["M9", 222.036, 52.000],
  ["M9", 222.036, 54.000],
  ["M9", 222.036, 56.000],
  ["M9", 222.036, 58.000],
  ["M9", 222.036, 60.000],
  ["M9", 222.036, 62.000],
  ["M9", 222.036, 64.000],
  ["M9", 222.036, 66.000],
  ["M9", 222.036, 68.000],
  ["M9", 214.036, 52.000],
  ["M9", 214.036, 54.000],
  ["M9", 214.036, 56.000],
  ["M9", 214.036, 58.000],
  ["M9", 214.036, 60.000],
  ["M9", 214.036, 62.000],
  ["M9", 214.036, 64.000],
  ["M9", 214.036, 66.000],
  ["M9", 214.036, 68.000],
  ["M9", 222.036, 132.000],
  ["M9", 222.036, 134.000],
  ["M9", 222.036, 136.000],
  ["M9", 222.036, 138.000],
  ["M9", 222.036, 140.000],
  ["M9", 222.036, 142.000],
  ["M9", 222.036, 144.000],
  ["M9", 214.036, 132.000],
  ["M9", 214.036, 134.000],
  ["M9", 214.036, 136.000],
  ["M9", 214.036, 138.000],
  ["M9", 214.036, 140.000],
  ["M9", 214.036, 142.000],
  ["M9", 214.036, 144.000],
  ["M9", 262.036, 12.000],
  ["M9", 262.036, 14.000],
  ["M9", 262.036, 16.000],
  ["M9", 262.036, 18.000],
  ["M9", 262.036, 20.000],
  ["M9", 262.036, 22.000],
  ["M9", 262.036, 24.000],
  ["M9", 262.036, 26.000],
  ["M9", 262.036, 28.000],
  ["M9", 254.036, 12.000],
  ["M9", 254.036, 14.000],
  ["M9", 254.036, 16.000],
  ["M9", 254.036, 18.000],
  ["M9", 254.036, 20.000],
  ["M9", 254.036, 22.000],
  ["M9", 254.036, 24.000],
  ["M9", 254.036, 26.000],
  ["M9", 254.036, 28.000],
  ["M9", 262.036, 92.000],
  ["M9", 262.036, 94.000],
  ["M9", 262.036, 96.000],
  ["M9", 262.036, 98.000],
  ["M9", 262.036, 100.000],
  ["M9", 262.036, 102.000],
  ["M9", 262.036, 104.000],
  ["M9", 262.036, 106.000],
  ["M9", 262.036, 108.000],
  ["M9", 254.036, 92.000],
  ["M9", 254.036, 94.000],
  ["M9", 254.036, 96.000],
  ["M9", 254.036, 98.000],
  ["M9", 254.036, 100.000],
  ["M9", 254.036, 102.000],
  ["M9", 254.036, 104.000],
  ["M9", 254.036, 106.000],
  ["M9", 254.036, 108.000],
]
sources.VSS = [
  ["M9", 26.036, 52.000],
  ["M9", 26.036, 54.000],
  ["M9", 26.036, 56.000],
  ["M9", 26.036, 58.000],
  ["M9", 26.036, 60.000],
  ["M9", 26.036, 62.000],
  ["M9", 26.036, 64.000],
  ["M9", 26.036, 66.000],
  ["M9", 26.036, 68.000],
  ["M9", 18.036, 52.000],
  ["M9", 18.036, 54.000],
  ["M9", 18.036, 56.000],
  ["M9", 18.036, 58.000],
  ["M9", 18.036, 60.000],
  ["M9", 18.036, 62.000],
  ["M9", 18.036, 64.000],
  ["M9", 18.036, 66.000],
  ["M9", 18.036, 68.000],
  ["M9", 26.036, 132.000],
  ["M9", 26.036, 134.000],
  ["M9", 26.036, 136.000],
  ["M9", 26.036, 138.000],
  ["M9", 26.036, 140.000],
  ["M9", 26.036, 142.000],
  ["M9", 26.036, 144.000],
  ["M9", 18.036, 132.000],
  ["M9", 18.036, 134.000],
  ["M9", 18.036, 136.000],
  ["M9", 18.036, 138.000],
  ["M9", 18.036, 140.000],
  ["M9", 18.036, 142.000],
  ["M9", 18.036, 144.000],
  ["M9", 66.036, 12.000],
  ["M9", 66.036, 14.000],
  ["M9", 66.036, 16.000],
  ["M9", 66.036, 18.000],
  ["M9", 66.036, 20.000],
  ["M9", 66.036, 22.000],
  ["M9", 66.036, 24.000],
  ["M9", 66.036, 26.000],
  ["M9", 66.036, 28.000],
  ["M9", 58.036, 12.000],
  ["M9", 58.036, 14.000],
  ["M9", 58.036, 16.000],
  ["M9", 58.036, 18.000],
  ["M9", 58.036, 20.000],
  ["M9", 58.036, 22.000],
  ["M9", 58.036, 24.000],
  ["M9", 58.036, 26.000],
  ["M9", 58.036, 28.000],
  ["M9", 66.036, 92.000],
  ["M9", 66.036, 94.000],
  ["M9", 66.036, 96.000],
  ["M9", 66.036, 98.000],
  ["M9", 66.036, 100.000],
  ["M9", 66.036, 102.000],
  ["M9", 66.036, 104.000],
  ["M9", 66.036, 106.000],
  ["M9", 66.036, 108.000],
  ["M9", 58.036, 92.000],
  ["M9", 58.036, 94.000],
  ["M9", 58.036, 96.000],
  ["M9", 58.036, 98.000],
  ["M9", 58.036, 100.000],
  ["M9", 58.036, 102.000],
  ["M9", 58.036, 104.000],
  ["M9", 58.036, 106.000],
  ["M9", 58.036, 108.000],
  ["M9", 106.036, 52.000],
  ["M9", 106.036, 54.000],
  ["M9", 106.036, 56.000],
  ["M9", 106.036, 58.000],
  ["M9", 106.036, 60.000],
  ["M9", 106.036, 62.000],
  ["M9", 106.036, 64.000],
  ["M9", 106.036, 66.000],
  ["M9", 106.036, 68.000],
  ["M9", 98.036, 52.000],
  ["M9", 98.036, 54.000],
  ["M9", 98.036, 56.000],
  ["M9", 98.036, 58.000],
  ["M9", 98.036, 60.000],
  ["M9", 98.036, 62.000],
  ["M9", 98.036, 64.000],
  ["M9", 98.036, 66.000],
  ["M9", 98.036, 68.000],
  ["M9", 106.036, 132.000],
  ["M9", 106.036, 134.000],
  ["M9", 106.036, 136.000],
  ["M9", 106.036, 138.000],
  ["M9", 106.036, 140.000],
  ["M9", 106.036, 142.000],
  ["M9", 106.036, 144.000],
  ["M9", 98.036, 132.000],
  ["M9", 98.036, 134.000],
  ["M9", 98.036, 136.000],
  ["M9", 98.036, 138.000],
  ["M9", 98.036, 140.000],
  ["M9", 98.036, 142.000],
  ["M9", 98.036, 144.000],
  ["M9", 146.036, 12.000],
  ["M9", 146.036, 14.000],
  ["M9", 146.036, 16.000],
  ["M9", 146.036, 18.000],
  ["M9", 146.036, 20.000],
  ["M9", 146.036, 22.000],
  ["M9", 146.036, 24.000],
  ["M9", 146.036, 26.000],
  ["M9", 146.036, 28.000],
  ["M9", 138.036, 12.000],
  ["M9", 138.036, 14.000],
  ["M9", 138.036, 16.000],
  ["M9", 138.036, 18.000],
  ["M9", 138.036, 20.000],
  ["M9", 138.036, 22.000],
  ["M9", 138.036, 24.000],
  ["M9", 138.036, 26.000],
  ["M9", 138.036, 28.000],
  ["M9", 146.036, 92.000],
  ["M9", 146.036, 94.000],
  ["M9", 146.036, 96.000],
  ["M9", 146.036, 98.000],
  ["M9", 146.036, 100.000],
  ["M9", 146.036, 102.000],
  ["M9", 146.036, 104.000],
  ["M9", 146.036, 106.000],
  ["M9", 146.036, 108.000],
  ["M9", 138.036, 92.000],
  ["M9", 138.036, 94.000],
  ["M9", 138.036, 96.000],
  ["M9", 138.036, 98.000],
  ["M9", 138.036, 100.000],
  ["M9", 138.036, 102.000],
  ["M9", 138.036, 104.000],
  ["M9", 138.036, 106.000],
  ["M9", 138.036, 108.000],
  ["M9", 186.036, 52.000],
  ["M9", 186.036, 54.000],
  ["M9", 186.036, 56.000],
  ["M9", 186.036, 58.000],
  ["M9", 186.036, 60.000],
  ["M9", 186.036, 62.000],
  ["M9", 186.036, 64.000],
  ["M9", 186.036, 66.000],
  ["M9", 186.036, 68.000],
  ["M9", 178.036, 52.000],
  ["M9", 178.036, 54.000],
  ["M9", 178.036, 56.000],
  ["M9", 178.036, 58.000],
  ["M9", 178.036, 60.000],
  ["M9", 178.036, 62.000],
  ["M9", 178.036, 64.000],
  ["M9", 178.036, 66.000],
  ["M9", 178.036, 68.000],
  ["M9", 186.036, 132.000],
  ["M9", 186.036, 134.000],
  ["M9", 186.036, 136.000],
  ["M9", 186.036, 138.000],
  ["M9", 186.036, 140.000],
  ["M9", 186.036, 142.000],
  ["M9", 186.036, 144.000],
  ["M9", 178.036, 132.000],
  ["M9", 178.036, 134.000],
  ["M9", 178.036, 136.000],
  ["M9", 178.036, 138.000],
  ["M9", 178.036, 140.000],
  ["M9", 178.036, 142.000],
  ["M9", 178.036, 144.000],
  ["M9", 226.036, 12.000],
  ["M9", 226.036, 14.000],
  ["M9", 226.036, 16.000],
  ["M9", 226.036, 18.000],
  ["M9", 226.036, 20.000],
  ["M9", 226.036, 22.000],
  ["M9", 226.036, 24.000],
  ["M9", 226.036, 26.000],
  ["M9", 226.036, 28.000],
  ["M9", 218.036, 12.000],
  ["M9", 218.036, 14.000],
  ["M9", 218.036, 16.000],
  ["M9", 218.036, 18.000],
  ["M9", 218.036, 20.000],
  ["M9", 218.036, 22.000],
  ["M9", 218.036, 24.000],
  ["M9", 218.036, 26.000],
  ["M9", 218.036, 28.000],
  ["M9", 226.036, 92.000],
  ["M9", 226.036, 94.000],
  ["M9", 226.036, 96.000],
  ["M9", 226.036, 98.000],
  ["M9", 226.036, 100.000],
  ["M9", 226.036, 102.000],
  ["M9", 226.036, 104.000],
  ["M9", 226.036, 106.000],
  ["M9", 226.036, 108.000],
  ["M9", 218.036, 92.000],
  ["M9", 218.036, 94.000],
  ["M9", 218.036, 96.000],
  ["M9", 218.036, 98.000],
  ["M9", 218.036, 100.000],
  ["M9", 218.036, 102.000],
  ["M9", 218.036, 104.000],
  ["M9", 218.036, 106.000],
  ["M9", 218.036, 108.000],
  ["M9", 266.036, 52.000],
  ["M9", 266.036, 54.000],
  ["M9", 266.036, 56.000],
  ["M9", 266.036, 58.000],
  ["M9", 266.036, 60.000],
  ["M9", 266.036, 62.000],
  ["M9", 266.036, 64.000],
  ["M9", 266.036, 66.000],
  ["M9", 266.036, 68.000],
  ["M9", 258.036, 52.000],
  ["M9", 258.036, 54.000],
  ["M9", 258.036, 56.000],
  ["M9", 258.036, 58.000],
  ["M9", 258.036, 60.000],
  ["M9", 258.036, 62.000],
  ["M9", 258.036, 64.000],
  ["M9", 258.036, 66.000],
  ["M9", 258.036, 68.000],
  ["M9", 266.036, 132.000],
  ["M9", 266.036, 134.000],
  ["M9", 266.036, 136.000],
  ["M9", 266.036, 138.000],
  ["M9", 266.036, 140.000],
  ["M9", 266.036, 142.000],
  ["M9", 266.036, 144.000],
  ["M9", 258.036, 132.000],
  ["M9", 258.036, 134.000],
  ["M9", 258.036, 136.000],
  ["M9", 258.036, 138.000],
  ["M9", 258.036, 140.000],
  ["M9", 258.036, 142.000],
  ["M9", 258.036, 144.000],
]
