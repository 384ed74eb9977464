# Supply bumps of the top on its M9 mesh, written by scripts/bumps.py
# from the floorplan's straps. Do not edit by hand.
[power]
sources.VDD = [["M9", 23.934, 31.895], ["M9", 23.934, 37.895], ["M9", 23.934, 43.895], ["M9", 23.934, 81.895], ["M9", 23.934, 87.895], ["M9", 23.934, 93.895], ["M9", 23.934, 131.895], ["M9", 23.934, 137.895], ["M9", 23.934, 143.895], ["M9", 23.934, 181.895], ["M9", 23.934, 187.895], ["M9", 23.934, 193.895], ["M9", 23.934, 231.895], ["M9", 23.934, 237.895], ["M9", 23.934, 243.895], ["M9", 48.934, 56.895], ["M9", 48.934, 62.895], ["M9", 48.934, 68.895], ["M9", 48.934, 106.895], ["M9", 48.934, 112.895], ["M9", 48.934, 118.895], ["M9", 48.934, 156.895], ["M9", 48.934, 162.895], ["M9", 48.934, 168.895], ["M9", 48.934, 206.895], ["M9", 48.934, 212.895], ["M9", 48.934, 218.895], ["M9", 73.934, 31.895], ["M9", 73.934, 37.895], ["M9", 73.934, 43.895], ["M9", 73.934, 81.895], ["M9", 73.934, 87.895], ["M9", 73.934, 93.895], ["M9", 73.934, 131.895], ["M9", 73.934, 137.895], ["M9", 73.934, 143.895], ["M9", 73.934, 181.895], ["M9", 73.934, 187.895], ["M9", 73.934, 193.895], ["M9", 73.934, 231.895], ["M9", 73.934, 237.895], ["M9", 73.934, 243.895], ["M9", 98.934, 56.895], ["M9", 98.934, 62.895], ["M9", 98.934, 68.895], ["M9", 98.934, 106.895], ["M9", 98.934, 112.895], ["M9", 98.934, 118.895], ["M9", 98.934, 156.895], ["M9", 98.934, 162.895], ["M9", 98.934, 168.895], ["M9", 98.934, 206.895], ["M9", 98.934, 212.895], ["M9", 98.934, 218.895], ["M9", 123.934, 31.895], ["M9", 123.934, 37.895], ["M9", 123.934, 43.895], ["M9", 123.934, 81.895], ["M9", 123.934, 87.895], ["M9", 123.934, 93.895], ["M9", 123.934, 131.895], ["M9", 123.934, 137.895], ["M9", 123.934, 143.895], ["M9", 123.934, 181.895], ["M9", 123.934, 187.895], ["M9", 123.934, 193.895], ["M9", 123.934, 231.895], ["M9", 123.934, 237.895], ["M9", 123.934, 243.895], ["M9", 148.934, 56.895], ["M9", 148.934, 62.895], ["M9", 148.934, 68.895], ["M9", 148.934, 106.895], ["M9", 148.934, 112.895], ["M9", 148.934, 118.895], ["M9", 148.934, 156.895], ["M9", 148.934, 162.895], ["M9", 148.934, 168.895], ["M9", 148.934, 206.895], ["M9", 148.934, 212.895], ["M9", 148.934, 218.895], ["M9", 173.934, 31.895], ["M9", 173.934, 37.895], ["M9", 173.934, 43.895], ["M9", 173.934, 81.895], ["M9", 173.934, 87.895], ["M9", 173.934, 93.895], ["M9", 173.934, 131.895], ["M9", 173.934, 137.895], ["M9", 173.934, 143.895], ["M9", 173.934, 181.895], ["M9", 173.934, 187.895], ["M9", 173.934, 193.895], ["M9", 173.934, 231.895], ["M9", 173.934, 237.895], ["M9", 173.934, 243.895], ["M9", 198.934, 56.895], ["M9", 198.934, 62.895], ["M9", 198.934, 68.895], ["M9", 198.934, 106.895], ["M9", 198.934, 112.895], ["M9", 198.934, 118.895], ["M9", 198.934, 156.895], ["M9", 198.934, 162.895], ["M9", 198.934, 168.895], ["M9", 198.934, 206.895], ["M9", 198.934, 212.895], ["M9", 198.934, 218.895], ["M9", 223.934, 31.895], ["M9", 223.934, 37.895], ["M9", 223.934, 43.895], ["M9", 223.934, 81.895], ["M9", 223.934, 87.895], ["M9", 223.934, 93.895], ["M9", 223.934, 131.895], ["M9", 223.934, 137.895], ["M9", 223.934, 143.895], ["M9", 223.934, 181.895], ["M9", 223.934, 187.895], ["M9", 223.934, 193.895], ["M9", 223.934, 231.895], ["M9", 223.934, 237.895], ["M9", 223.934, 243.895], ["M9", 248.934, 56.895], ["M9", 248.934, 62.895], ["M9", 248.934, 68.895], ["M9", 248.934, 106.895], ["M9", 248.934, 112.895], ["M9", 248.934, 118.895], ["M9", 248.934, 156.895], ["M9", 248.934, 162.895], ["M9", 248.934, 168.895], ["M9", 248.934, 206.895], ["M9", 248.934, 212.895], ["M9", 248.934, 218.895], ["M9", 273.934, 31.895], ["M9", 273.934, 37.895], ["M9", 273.934, 43.895], ["M9", 273.934, 81.895], ["M9", 273.934, 87.895], ["M9", 273.934, 93.895], ["M9", 273.934, 131.895], ["M9", 273.934, 137.895], ["M9", 273.934, 143.895], ["M9", 273.934, 181.895], ["M9", 273.934, 187.895], ["M9", 273.934, 193.895], ["M9", 273.934, 231.895], ["M9", 273.934, 237.895], ["M9", 273.934, 243.895], ["M9", 298.934, 56.895], ["M9", 298.934, 62.895], ["M9", 298.934, 68.895], ["M9", 298.934, 106.895], ["M9", 298.934, 112.895], ["M9", 298.934, 118.895], ["M9", 298.934, 156.895], ["M9", 298.934, 162.895], ["M9", 298.934, 168.895], ["M9", 298.934, 206.895], ["M9", 298.934, 212.895], ["M9", 298.934, 218.895], ["M9", 323.934, 31.895], ["M9", 323.934, 37.895], ["M9", 323.934, 43.895], ["M9", 323.934, 81.895], ["M9", 323.934, 87.895], ["M9", 323.934, 93.895], ["M9", 323.934, 131.895], ["M9", 323.934, 137.895], ["M9", 323.934, 143.895], ["M9", 323.934, 181.895], ["M9", 323.934, 187.895], ["M9", 323.934, 193.895], ["M9", 323.934, 231.895], ["M9", 323.934, 237.895], ["M9", 323.934, 243.895], ["M9", 348.934, 56.895], ["M9", 348.934, 62.895], ["M9", 348.934, 68.895], ["M9", 348.934, 106.895], ["M9", 348.934, 112.895], ["M9", 348.934, 118.895], ["M9", 348.934, 156.895], ["M9", 348.934, 162.895], ["M9", 348.934, 168.895], ["M9", 348.934, 206.895], ["M9", 348.934, 212.895], ["M9", 348.934, 218.895], ["M9", 373.934, 31.895], ["M9", 373.934, 37.895], ["M9", 373.934, 43.895], ["M9", 373.934, 81.895], ["M9", 373.934, 87.895], ["M9", 373.934, 93.895], ["M9", 373.934, 131.895], ["M9", 373.934, 137.895], ["M9", 373.934, 143.895], ["M9", 373.934, 181.895], ["M9", 373.934, 187.895], ["M9", 373.934, 193.895], ["M9", 373.934, 231.895], ["M9", 373.934, 237.895], ["M9", 373.934, 243.895], ["M9", 398.934, 56.895], ["M9", 398.934, 62.895], ["M9", 398.934, 68.895], ["M9", 398.934, 106.895], ["M9", 398.934, 112.895], ["M9", 398.934, 118.895], ["M9", 398.934, 156.895], ["M9", 398.934, 162.895], ["M9", 398.934, 168.895], ["M9", 398.934, 206.895], ["M9", 398.934, 212.895], ["M9", 398.934, 218.895], ["M9", 423.934, 31.895], ["M9", 423.934, 37.895], ["M9", 423.934, 43.895], ["M9", 423.934, 81.895], ["M9", 423.934, 87.895], ["M9", 423.934, 93.895], ["M9", 423.934, 131.895], ["M9", 423.934, 137.895], ["M9", 423.934, 143.895], ["M9", 423.934, 181.895], ["M9", 423.934, 187.895], ["M9", 423.934, 193.895], ["M9", 423.934, 231.895], ["M9", 423.934, 237.895], ["M9", 423.934, 243.895], ["M9", 448.934, 56.895], ["M9", 448.934, 62.895], ["M9", 448.934, 68.895], ["M9", 448.934, 106.895], ["M9", 448.934, 112.895], ["M9", 448.934, 118.895], ["M9", 448.934, 156.895], ["M9", 448.934, 162.895], ["M9", 448.934, 168.895], ["M9", 448.934, 206.895], ["M9", 448.934, 212.895], ["M9", 448.934, 218.895], ["M9", 473.934, 31.895], ["M9", 473.934, 37.895], ["M9", 473.934, 43.895], ["M9", 473.934, 81.895], ["M9", 473.934, 87.895], ["M9", 473.934, 93.895], ["M9", 473.934, 131.895], ["M9", 473.934, 137.895], ["M9", 473.934, 143.895], ["M9", 473.934, 181.895], ["M9", 473.934, 187.895], ["M9", 473.934, 193.895], ["M9", 473.934, 231.895], ["M9", 473.934, 237.895], ["M9", 473.934, 243.895], ["M9", 498.934, 56.895], ["M9", 498.934, 62.895], ["M9", 498.934, 68.895], ["M9", 498.934, 106.895], ["M9", 498.934, 112.895], ["M9", 498.934, 118.895], ["M9", 498.934, 156.895], ["M9", 498.934, 162.895], ["M9", 498.934, 168.895], ["M9", 498.934, 206.895], ["M9", 498.934, 212.895], ["M9", 498.934, 218.895], ["M9", 523.934, 31.895], ["M9", 523.934, 37.895], ["M9", 523.934, 43.895], ["M9", 523.934, 81.895], ["M9", 523.934, 87.895], ["M9", 523.934, 93.895], ["M9", 523.934, 131.895], ["M9", 523.934, 137.895], ["M9", 523.934, 143.895], ["M9", 523.934, 181.895], ["M9", 523.934, 187.895], ["M9", 523.934, 193.895], ["M9", 523.934, 231.895], ["M9", 523.934, 237.895], ["M9", 523.934, 243.895]]
sources.VSS = [["M9", 11.434, 50.645], ["M9", 11.434, 56.645], ["M9", 11.434, 62.645], ["M9", 11.434, 100.645], ["M9", 11.434, 106.645], ["M9", 11.434, 112.645], ["M9", 11.434, 150.645], ["M9", 11.434, 156.645], ["M9", 11.434, 162.645], ["M9", 11.434, 200.645], ["M9", 11.434, 206.645], ["M9", 11.434, 212.645], ["M9", 36.434, 75.645], ["M9", 36.434, 81.645], ["M9", 36.434, 87.645], ["M9", 36.434, 125.645], ["M9", 36.434, 131.645], ["M9", 36.434, 137.645], ["M9", 36.434, 175.645], ["M9", 36.434, 181.645], ["M9", 36.434, 187.645], ["M9", 36.434, 225.645], ["M9", 36.434, 231.645], ["M9", 36.434, 237.645], ["M9", 61.434, 50.645], ["M9", 61.434, 56.645], ["M9", 61.434, 62.645], ["M9", 61.434, 100.645], ["M9", 61.434, 106.645], ["M9", 61.434, 112.645], ["M9", 61.434, 150.645], ["M9", 61.434, 156.645], ["M9", 61.434, 162.645], ["M9", 61.434, 200.645], ["M9", 61.434, 206.645], ["M9", 61.434, 212.645], ["M9", 86.434, 75.645], ["M9", 86.434, 81.645], ["M9", 86.434, 87.645], ["M9", 86.434, 125.645], ["M9", 86.434, 131.645], ["M9", 86.434, 137.645], ["M9", 86.434, 175.645], ["M9", 86.434, 181.645], ["M9", 86.434, 187.645], ["M9", 86.434, 225.645], ["M9", 86.434, 231.645], ["M9", 86.434, 237.645], ["M9", 111.434, 50.645], ["M9", 111.434, 56.645], ["M9", 111.434, 62.645], ["M9", 111.434, 100.645], ["M9", 111.434, 106.645], ["M9", 111.434, 112.645], ["M9", 111.434, 150.645], ["M9", 111.434, 156.645], ["M9", 111.434, 162.645], ["M9", 111.434, 200.645], ["M9", 111.434, 206.645], ["M9", 111.434, 212.645], ["M9", 136.434, 75.645], ["M9", 136.434, 81.645], ["M9", 136.434, 87.645], ["M9", 136.434, 125.645], ["M9", 136.434, 131.645], ["M9", 136.434, 137.645], ["M9", 136.434, 175.645], ["M9", 136.434, 181.645], ["M9", 136.434, 187.645], ["M9", 136.434, 225.645], ["M9", 136.434, 231.645], ["M9", 136.434, 237.645], ["M9", 161.434, 50.645], ["M9", 161.434, 56.645], ["M9", 161.434, 62.645], ["M9", 161.434, 100.645], ["M9", 161.434, 106.645], ["M9", 161.434, 112.645], ["M9", 161.434, 150.645], ["M9", 161.434, 156.645], ["M9", 161.434, 162.645], ["M9", 161.434, 200.645], ["M9", 161.434, 206.645], ["M9", 161.434, 212.645], ["M9", 186.434, 75.645], ["M9", 186.434, 81.645], ["M9", 186.434, 87.645], ["M9", 186.434, 125.645], ["M9", 186.434, 131.645], ["M9", 186.434, 137.645], ["M9", 186.434, 175.645], ["M9", 186.434, 181.645], ["M9", 186.434, 187.645], ["M9", 186.434, 225.645], ["M9", 186.434, 231.645], ["M9", 186.434, 237.645], ["M9", 211.434, 50.645], ["M9", 211.434, 56.645], ["M9", 211.434, 62.645], ["M9", 211.434, 100.645], ["M9", 211.434, 106.645], ["M9", 211.434, 112.645], ["M9", 211.434, 150.645], ["M9", 211.434, 156.645], ["M9", 211.434, 162.645], ["M9", 211.434, 200.645], ["M9", 211.434, 206.645], ["M9", 211.434, 212.645], ["M9", 236.434, 75.645], ["M9", 236.434, 81.645], ["M9", 236.434, 87.645], ["M9", 236.434, 125.645], ["M9", 236.434, 131.645], ["M9", 236.434, 137.645], ["M9", 236.434, 175.645], ["M9", 236.434, 181.645], ["M9", 236.434, 187.645], ["M9", 236.434, 225.645], ["M9", 236.434, 231.645], ["M9", 236.434, 237.645], ["M9", 261.434, 50.645], ["M9", 261.434, 56.645], ["M9", 261.434, 62.645], ["M9", 261.434, 100.645], ["M9", 261.434, 106.645], ["M9", 261.434, 112.645], ["M9", 261.434, 150.645], ["M9", 261.434, 156.645], ["M9", 261.434, 162.645], ["M9", 261.434, 200.645], ["M9", 261.434, 206.645], ["M9", 261.434, 212.645], ["M9", 286.434, 75.645], ["M9", 286.434, 81.645], ["M9", 286.434, 87.645], ["M9", 286.434, 125.645], ["M9", 286.434, 131.645], ["M9", 286.434, 137.645], ["M9", 286.434, 175.645], ["M9", 286.434, 181.645], ["M9", 286.434, 187.645], ["M9", 286.434, 225.645], ["M9", 286.434, 231.645], ["M9", 286.434, 237.645], ["M9", 311.434, 50.645], ["M9", 311.434, 56.645], ["M9", 311.434, 62.645], ["M9", 311.434, 100.645], ["M9", 311.434, 106.645], ["M9", 311.434, 112.645], ["M9", 311.434, 150.645], ["M9", 311.434, 156.645], ["M9", 311.434, 162.645], ["M9", 311.434, 200.645], ["M9", 311.434, 206.645], ["M9", 311.434, 212.645], ["M9", 336.434, 75.645], ["M9", 336.434, 81.645], ["M9", 336.434, 87.645], ["M9", 336.434, 125.645], ["M9", 336.434, 131.645], ["M9", 336.434, 137.645], ["M9", 336.434, 175.645], ["M9", 336.434, 181.645], ["M9", 336.434, 187.645], ["M9", 336.434, 225.645], ["M9", 336.434, 231.645], ["M9", 336.434, 237.645], ["M9", 361.434, 50.645], ["M9", 361.434, 56.645], ["M9", 361.434, 62.645], ["M9", 361.434, 100.645], ["M9", 361.434, 106.645], ["M9", 361.434, 112.645], ["M9", 361.434, 150.645], ["M9", 361.434, 156.645], ["M9", 361.434, 162.645], ["M9", 361.434, 200.645], ["M9", 361.434, 206.645], ["M9", 361.434, 212.645], ["M9", 386.434, 75.645], ["M9", 386.434, 81.645], ["M9", 386.434, 87.645], ["M9", 386.434, 125.645], ["M9", 386.434, 131.645], ["M9", 386.434, 137.645], ["M9", 386.434, 175.645], ["M9", 386.434, 181.645], ["M9", 386.434, 187.645], ["M9", 386.434, 225.645], ["M9", 386.434, 231.645], ["M9", 386.434, 237.645], ["M9", 411.434, 50.645], ["M9", 411.434, 56.645], ["M9", 411.434, 62.645], ["M9", 411.434, 100.645], ["M9", 411.434, 106.645], ["M9", 411.434, 112.645], ["M9", 411.434, 150.645], ["M9", 411.434, 156.645], ["M9", 411.434, 162.645], ["M9", 411.434, 200.645], ["M9", 411.434, 206.645], ["M9", 411.434, 212.645], ["M9", 436.434, 75.645], ["M9", 436.434, 81.645], ["M9", 436.434, 87.645], ["M9", 436.434, 125.645], ["M9", 436.434, 131.645], ["M9", 436.434, 137.645], ["M9", 436.434, 175.645], ["M9", 436.434, 181.645], ["M9", 436.434, 187.645], ["M9", 436.434, 225.645], ["M9", 436.434, 231.645], ["M9", 436.434, 237.645], ["M9", 461.434, 50.645], ["M9", 461.434, 56.645], ["M9", 461.434, 62.645], ["M9", 461.434, 100.645], ["M9", 461.434, 106.645], ["M9", 461.434, 112.645], ["M9", 461.434, 150.645], ["M9", 461.434, 156.645], ["M9", 461.434, 162.645], ["M9", 461.434, 200.645], ["M9", 461.434, 206.645], ["M9", 461.434, 212.645], ["M9", 486.434, 75.645], ["M9", 486.434, 81.645], ["M9", 486.434, 87.645], ["M9", 486.434, 125.645], ["M9", 486.434, 131.645], ["M9", 486.434, 137.645], ["M9", 486.434, 175.645], ["M9", 486.434, 181.645], ["M9", 486.434, 187.645], ["M9", 486.434, 225.645], ["M9", 486.434, 231.645], ["M9", 486.434, 237.645], ["M9", 511.434, 50.645], ["M9", 511.434, 56.645], ["M9", 511.434, 62.645], ["M9", 511.434, 100.645], ["M9", 511.434, 106.645], ["M9", 511.434, 112.645], ["M9", 511.434, 150.645], ["M9", 511.434, 156.645], ["M9", 511.434, 162.645], ["M9", 511.434, 200.645], ["M9", 511.434, 206.645], ["M9", 511.434, 212.645], ["M9", 536.434, 75.645], ["M9", 536.434, 81.645], ["M9", 536.434, 87.645], ["M9", 536.434, 125.645], ["M9", 536.434, 131.645], ["M9", 536.434, 137.645], ["M9", 536.434, 175.645], ["M9", 536.434, 181.645], ["M9", 536.434, 187.645], ["M9", 536.434, 225.645], ["M9", 536.434, 231.645], ["M9", 536.434, 237.645]]
