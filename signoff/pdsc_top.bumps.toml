# Supply bumps of the top on its M9 mesh, written by scripts/bumps.py
# from the floorplan's straps. Do not edit by hand.
[power]
sources.VDD = [["M9", 23.934, 19.395], ["M9", 23.934, 25.395], ["M9", 23.934, 31.395], ["M9", 23.934, 69.395], ["M9", 23.934, 75.395], ["M9", 23.934, 81.395], ["M9", 23.934, 119.395], ["M9", 23.934, 125.395], ["M9", 23.934, 131.395], ["M9", 23.934, 169.395], ["M9", 23.934, 175.395], ["M9", 23.934, 181.395], ["M9", 23.934, 219.395], ["M9", 23.934, 225.395], ["M9", 23.934, 231.395], ["M9", 48.934, 44.395], ["M9", 48.934, 50.395], ["M9", 48.934, 56.395], ["M9", 48.934, 94.395], ["M9", 48.934, 100.395], ["M9", 48.934, 106.395], ["M9", 48.934, 144.395], ["M9", 48.934, 150.395], ["M9", 48.934, 156.395], ["M9", 48.934, 194.395], ["M9", 48.934, 200.395], ["M9", 48.934, 206.395], ["M9", 48.934, 244.395], ["M9", 48.934, 250.395], ["M9", 48.934, 256.395], ["M9", 73.934, 19.395], ["M9", 73.934, 25.395], ["M9", 73.934, 31.395], ["M9", 73.934, 69.395], ["M9", 73.934, 75.395], ["M9", 73.934, 81.395], ["M9", 73.934, 119.395], ["M9", 73.934, 125.395], ["M9", 73.934, 131.395], ["M9", 73.934, 169.395], ["M9", 73.934, 175.395], ["M9", 73.934, 181.395], ["M9", 73.934, 219.395], ["M9", 73.934, 225.395], ["M9", 73.934, 231.395], ["M9", 98.934, 44.395], ["M9", 98.934, 50.395], ["M9", 98.934, 56.395], ["M9", 98.934, 94.395], ["M9", 98.934, 100.395], ["M9", 98.934, 106.395], ["M9", 98.934, 144.395], ["M9", 98.934, 150.395], ["M9", 98.934, 156.395], ["M9", 98.934, 194.395], ["M9", 98.934, 200.395], ["M9", 98.934, 206.395], ["M9", 98.934, 244.395], ["M9", 98.934, 250.395], ["M9", 98.934, 256.395], ["M9", 123.934, 19.395], ["M9", 123.934, 25.395], ["M9", 123.934, 31.395], ["M9", 123.934, 69.395], ["M9", 123.934, 75.395], ["M9", 123.934, 81.395], ["M9", 123.934, 119.395], ["M9", 123.934, 125.395], ["M9", 123.934, 131.395], ["M9", 123.934, 169.395], ["M9", 123.934, 175.395], ["M9", 123.934, 181.395], ["M9", 123.934, 219.395], ["M9", 123.934, 225.395], ["M9", 123.934, 231.395], ["M9", 148.934, 44.395], ["M9", 148.934, 50.395], ["M9", 148.934, 56.395], ["M9", 148.934, 94.395], ["M9", 148.934, 100.395], ["M9", 148.934, 106.395], ["M9", 148.934, 144.395], ["M9", 148.934, 150.395], ["M9", 148.934, 156.395], ["M9", 148.934, 194.395], ["M9", 148.934, 200.395], ["M9", 148.934, 206.395], ["M9", 148.934, 244.395], ["M9", 148.934, 250.395], ["M9", 148.934, 256.395], ["M9", 173.934, 19.395], ["M9", 173.934, 25.395], ["M9", 173.934, 31.395], ["M9", 173.934, 69.395], ["M9", 173.934, 75.395], ["M9", 173.934, 81.395], ["M9", 173.934, 119.395], ["M9", 173.934, 125.395], ["M9", 173.934, 131.395], ["M9", 173.934, 169.395], ["M9", 173.934, 175.395], ["M9", 173.934, 181.395], ["M9", 173.934, 219.395], ["M9", 173.934, 225.395], ["M9", 173.934, 231.395], ["M9", 198.934, 44.395], ["M9", 198.934, 50.395], ["M9", 198.934, 56.395], ["M9", 198.934, 94.395], ["M9", 198.934, 100.395], ["M9", 198.934, 106.395], ["M9", 198.934, 144.395], ["M9", 198.934, 150.395], ["M9", 198.934, 156.395], ["M9", 198.934, 194.395], ["M9", 198.934, 200.395], ["M9", 198.934, 206.395], ["M9", 198.934, 244.395], ["M9", 198.934, 250.395], ["M9", 198.934, 256.395], ["M9", 223.934, 19.395], ["M9", 223.934, 25.395], ["M9", 223.934, 31.395], ["M9", 223.934, 69.395], ["M9", 223.934, 75.395], ["M9", 223.934, 81.395], ["M9", 223.934, 119.395], ["M9", 223.934, 125.395], ["M9", 223.934, 131.395], ["M9", 223.934, 169.395], ["M9", 223.934, 175.395], ["M9", 223.934, 181.395], ["M9", 223.934, 219.395], ["M9", 223.934, 225.395], ["M9", 223.934, 231.395], ["M9", 248.934, 44.395], ["M9", 248.934, 50.395], ["M9", 248.934, 56.395], ["M9", 248.934, 94.395], ["M9", 248.934, 100.395], ["M9", 248.934, 106.395], ["M9", 248.934, 144.395], ["M9", 248.934, 150.395], ["M9", 248.934, 156.395], ["M9", 248.934, 194.395], ["M9", 248.934, 200.395], ["M9", 248.934, 206.395], ["M9", 248.934, 244.395], ["M9", 248.934, 250.395], ["M9", 248.934, 256.395], ["M9", 273.934, 19.395], ["M9", 273.934, 25.395], ["M9", 273.934, 31.395], ["M9", 273.934, 69.395], ["M9", 273.934, 75.395], ["M9", 273.934, 81.395], ["M9", 273.934, 119.395], ["M9", 273.934, 125.395], ["M9", 273.934, 131.395], ["M9", 273.934, 169.395], ["M9", 273.934, 175.395], ["M9", 273.934, 181.395], ["M9", 273.934, 219.395], ["M9", 273.934, 225.395], ["M9", 273.934, 231.395], ["M9", 298.934, 44.395], ["M9", 298.934, 50.395], ["M9", 298.934, 56.395], ["M9", 298.934, 94.395], ["M9", 298.934, 100.395], ["M9", 298.934, 106.395], ["M9", 298.934, 144.395], ["M9", 298.934, 150.395], ["M9", 298.934, 156.395], ["M9", 298.934, 194.395], ["M9", 298.934, 200.395], ["M9", 298.934, 206.395], ["M9", 298.934, 244.395], ["M9", 298.934, 250.395], ["M9", 298.934, 256.395], ["M9", 323.934, 19.395], ["M9", 323.934, 25.395], ["M9", 323.934, 31.395], ["M9", 323.934, 69.395], ["M9", 323.934, 75.395], ["M9", 323.934, 81.395], ["M9", 323.934, 119.395], ["M9", 323.934, 125.395], ["M9", 323.934, 131.395], ["M9", 323.934, 169.395], ["M9", 323.934, 175.395], ["M9", 323.934, 181.395], ["M9", 323.934, 219.395], ["M9", 323.934, 225.395], ["M9", 323.934, 231.395], ["M9", 348.934, 44.395], ["M9", 348.934, 50.395], ["M9", 348.934, 56.395], ["M9", 348.934, 94.395], ["M9", 348.934, 100.395], ["M9", 348.934, 106.395], ["M9", 348.934, 144.395], ["M9", 348.934, 150.395], ["M9", 348.934, 156.395], ["M9", 348.934, 194.395], ["M9", 348.934, 200.395], ["M9", 348.934, 206.395], ["M9", 348.934, 244.395], ["M9", 348.934, 250.395], ["M9", 348.934, 256.395], ["M9", 373.934, 19.395], ["M9", 373.934, 25.395], ["M9", 373.934, 31.395], ["M9", 373.934, 69.395], ["M9", 373.934, 75.395], ["M9", 373.934, 81.395], ["M9", 373.934, 119.395], ["M9", 373.934, 125.395], ["M9", 373.934, 131.395], ["M9", 373.934, 169.395], ["M9", 373.934, 175.395], ["M9", 373.934, 181.395], ["M9", 373.934, 219.395], ["M9", 373.934, 225.395], ["M9", 373.934, 231.395], ["M9", 398.934, 44.395], ["M9", 398.934, 50.395], ["M9", 398.934, 56.395], ["M9", 398.934, 94.395], ["M9", 398.934, 100.395], ["M9", 398.934, 106.395], ["M9", 398.934, 144.395], ["M9", 398.934, 150.395], ["M9", 398.934, 156.395], ["M9", 398.934, 194.395], ["M9", 398.934, 200.395], ["M9", 398.934, 206.395], ["M9", 398.934, 244.395], ["M9", 398.934, 250.395], ["M9", 398.934, 256.395], ["M9", 423.934, 19.395], ["M9", 423.934, 25.395], ["M9", 423.934, 31.395], ["M9", 423.934, 69.395], ["M9", 423.934, 75.395], ["M9", 423.934, 81.395], ["M9", 423.934, 119.395], ["M9", 423.934, 125.395], ["M9", 423.934, 131.395], ["M9", 423.934, 169.395], ["M9", 423.934, 175.395], ["M9", 423.934, 181.395], ["M9", 423.934, 219.395], ["M9", 423.934, 225.395], ["M9", 423.934, 231.395], ["M9", 448.934, 44.395], ["M9", 448.934, 50.395], ["M9", 448.934, 56.395], ["M9", 448.934, 94.395], ["M9", 448.934, 100.395], ["M9", 448.934, 106.395], ["M9", 448.934, 144.395], ["M9", 448.934, 150.395], ["M9", 448.934, 156.395], ["M9", 448.934, 194.395], ["M9", 448.934, 200.395], ["M9", 448.934, 206.395], ["M9", 448.934, 244.395], ["M9", 448.934, 250.395], ["M9", 448.934, 256.395], ["M9", 473.934, 19.395], ["M9", 473.934, 25.395], ["M9", 473.934, 31.395], ["M9", 473.934, 69.395], ["M9", 473.934, 75.395], ["M9", 473.934, 81.395], ["M9", 473.934, 119.395], ["M9", 473.934, 125.395], ["M9", 473.934, 131.395], ["M9", 473.934, 169.395], ["M9", 473.934, 175.395], ["M9", 473.934, 181.395], ["M9", 473.934, 219.395], ["M9", 473.934, 225.395], ["M9", 473.934, 231.395], ["M9", 498.934, 44.395], ["M9", 498.934, 50.395], ["M9", 498.934, 56.395], ["M9", 498.934, 94.395], ["M9", 498.934, 100.395], ["M9", 498.934, 106.395], ["M9", 498.934, 144.395], ["M9", 498.934, 150.395], ["M9", 498.934, 156.395], ["M9", 498.934, 194.395], ["M9", 498.934, 200.395], ["M9", 498.934, 206.395], ["M9", 498.934, 244.395], ["M9", 498.934, 250.395], ["M9", 498.934, 256.395], ["M9", 523.934, 19.395], ["M9", 523.934, 25.395], ["M9", 523.934, 31.395], ["M9", 523.934, 69.395], ["M9", 523.934, 75.395], ["M9", 523.934, 81.395], ["M9", 523.934, 119.395], ["M9", 523.934, 125.395], ["M9", 523.934, 131.395], ["M9", 523.934, 169.395], ["M9", 523.934, 175.395], ["M9", 523.934, 181.395], ["M9", 523.934, 219.395], ["M9", 523.934, 225.395], ["M9", 523.934, 231.395]]
sources.VSS = [["M9", 11.434, 38.145], ["M9", 11.434, 44.145], ["M9", 11.434, 50.145], ["M9", 11.434, 88.145], ["M9", 11.434, 94.145], ["M9", 11.434, 100.145], ["M9", 11.434, 138.145], ["M9", 11.434, 144.145], ["M9", 11.434, 150.145], ["M9", 11.434, 188.145], ["M9", 11.434, 194.145], ["M9", 11.434, 200.145], ["M9", 11.434, 238.145], ["M9", 11.434, 244.145], ["M9", 11.434, 250.145], ["M9", 36.434, 13.145], ["M9", 36.434, 19.145], ["M9", 36.434, 25.145], ["M9", 36.434, 63.145], ["M9", 36.434, 69.145], ["M9", 36.434, 75.145], ["M9", 36.434, 113.145], ["M9", 36.434, 119.145], ["M9", 36.434, 125.145], ["M9", 36.434, 163.145], ["M9", 36.434, 169.145], ["M9", 36.434, 175.145], ["M9", 36.434, 213.145], ["M9", 36.434, 219.145], ["M9", 36.434, 225.145], ["M9", 61.434, 38.145], ["M9", 61.434, 44.145], ["M9", 61.434, 50.145], ["M9", 61.434, 88.145], ["M9", 61.434, 94.145], ["M9", 61.434, 100.145], ["M9", 61.434, 138.145], ["M9", 61.434, 144.145], ["M9", 61.434, 150.145], ["M9", 61.434, 188.145], ["M9", 61.434, 194.145], ["M9", 61.434, 200.145], ["M9", 61.434, 238.145], ["M9", 61.434, 244.145], ["M9", 61.434, 250.145], ["M9", 86.434, 13.145], ["M9", 86.434, 19.145], ["M9", 86.434, 25.145], ["M9", 86.434, 63.145], ["M9", 86.434, 69.145], ["M9", 86.434, 75.145], ["M9", 86.434, 113.145], ["M9", 86.434, 119.145], ["M9", 86.434, 125.145], ["M9", 86.434, 163.145], ["M9", 86.434, 169.145], ["M9", 86.434, 175.145], ["M9", 86.434, 213.145], ["M9", 86.434, 219.145], ["M9", 86.434, 225.145], ["M9", 111.434, 38.145], ["M9", 111.434, 44.145], ["M9", 111.434, 50.145], ["M9", 111.434, 88.145], ["M9", 111.434, 94.145], ["M9", 111.434, 100.145], ["M9", 111.434, 138.145], ["M9", 111.434, 144.145], ["M9", 111.434, 150.145], ["M9", 111.434, 188.145], ["M9", 111.434, 194.145], ["M9", 111.434, 200.145], ["M9", 111.434, 238.145], ["M9", 111.434, 244.145], ["M9", 111.434, 250.145], ["M9", 136.434, 13.145], ["M9", 136.434, 19.145], ["M9", 136.434, 25.145], ["M9", 136.434, 63.145], ["M9", 136.434, 69.145], ["M9", 136.434, 75.145], ["M9", 136.434, 113.145], ["M9", 136.434, 119.145], ["M9", 136.434, 125.145], ["M9", 136.434, 163.145], ["M9", 136.434, 169.145], ["M9", 136.434, 175.145], ["M9", 136.434, 213.145], ["M9", 136.434, 219.145], ["M9", 136.434, 225.145], ["M9", 161.434, 38.145], ["M9", 161.434, 44.145], ["M9", 161.434, 50.145], ["M9", 161.434, 88.145], ["M9", 161.434, 94.145], ["M9", 161.434, 100.145], ["M9", 161.434, 138.145], ["M9", 161.434, 144.145], ["M9", 161.434, 150.145], ["M9", 161.434, 188.145], ["M9", 161.434, 194.145], ["M9", 161.434, 200.145], ["M9", 161.434, 238.145], ["M9", 161.434, 244.145], ["M9", 161.434, 250.145], ["M9", 186.434, 13.145], ["M9", 186.434, 19.145], ["M9", 186.434, 25.145], ["M9", 186.434, 63.145], ["M9", 186.434, 69.145], ["M9", 186.434, 75.145], ["M9", 186.434, 113.145], ["M9", 186.434, 119.145], ["M9", 186.434, 125.145], ["M9", 186.434, 163.145], ["M9", 186.434, 169.145], ["M9", 186.434, 175.145], ["M9", 186.434, 213.145], ["M9", 186.434, 219.145], ["M9", 186.434, 225.145], ["M9", 211.434, 38.145], ["M9", 211.434, 44.145], ["M9", 211.434, 50.145], ["M9", 211.434, 88.145], ["M9", 211.434, 94.145], ["M9", 211.434, 100.145], ["M9", 211.434, 138.145], ["M9", 211.434, 144.145], ["M9", 211.434, 150.145], ["M9", 211.434, 188.145], ["M9", 211.434, 194.145], ["M9", 211.434, 200.145], ["M9", 211.434, 238.145], ["M9", 211.434, 244.145], ["M9", 211.434, 250.145], ["M9", 236.434, 13.145], ["M9", 236.434, 19.145], ["M9", 236.434, 25.145], ["M9", 236.434, 63.145], ["M9", 236.434, 69.145], ["M9", 236.434, 75.145], ["M9", 236.434, 113.145], ["M9", 236.434, 119.145], ["M9", 236.434, 125.145], ["M9", 236.434, 163.145], ["M9", 236.434, 169.145], ["M9", 236.434, 175.145], ["M9", 236.434, 213.145], ["M9", 236.434, 219.145], ["M9", 236.434, 225.145], ["M9", 261.434, 38.145], ["M9", 261.434, 44.145], ["M9", 261.434, 50.145], ["M9", 261.434, 88.145], ["M9", 261.434, 94.145], ["M9", 261.434, 100.145], ["M9", 261.434, 138.145], ["M9", 261.434, 144.145], ["M9", 261.434, 150.145], ["M9", 261.434, 188.145], ["M9", 261.434, 194.145], ["M9", 261.434, 200.145], ["M9", 261.434, 238.145], ["M9", 261.434, 244.145], ["M9", 261.434, 250.145], ["M9", 286.434, 13.145], ["M9", 286.434, 19.145], ["M9", 286.434, 25.145], ["M9", 286.434, 63.145], ["M9", 286.434, 69.145], ["M9", 286.434, 75.145], ["M9", 286.434, 113.145], ["M9", 286.434, 119.145], ["M9", 286.434, 125.145], ["M9", 286.434, 163.145], ["M9", 286.434, 169.145], ["M9", 286.434, 175.145], ["M9", 286.434, 213.145], ["M9", 286.434, 219.145], ["M9", 286.434, 225.145], ["M9", 311.434, 38.145], ["M9", 311.434, 44.145], ["M9", 311.434, 50.145], ["M9", 311.434, 88.145], ["M9", 311.434, 94.145], ["M9", 311.434, 100.145], ["M9", 311.434, 138.145], ["M9", 311.434, 144.145], ["M9", 311.434, 150.145], ["M9", 311.434, 188.145], ["M9", 311.434, 194.145], ["M9", 311.434, 200.145], ["M9", 311.434, 238.145], ["M9", 311.434, 244.145], ["M9", 311.434, 250.145], ["M9", 336.434, 13.145], ["M9", 336.434, 19.145], ["M9", 336.434, 25.145], ["M9", 336.434, 63.145], ["M9", 336.434, 69.145], ["M9", 336.434, 75.145], ["M9", 336.434, 113.145], ["M9", 336.434, 119.145], ["M9", 336.434, 125.145], ["M9", 336.434, 163.145], ["M9", 336.434, 169.145], ["M9", 336.434, 175.145], ["M9", 336.434, 213.145], ["M9", 336.434, 219.145], ["M9", 336.434, 225.145], ["M9", 361.434, 38.145], ["M9", 361.434, 44.145], ["M9", 361.434, 50.145], ["M9", 361.434, 88.145], ["M9", 361.434, 94.145], ["M9", 361.434, 100.145], ["M9", 361.434, 138.145], ["M9", 361.434, 144.145], ["M9", 361.434, 150.145], ["M9", 361.434, 188.145], ["M9", 361.434, 194.145], ["M9", 361.434, 200.145], ["M9", 361.434, 238.145], ["M9", 361.434, 244.145], ["M9", 361.434, 250.145], ["M9", 386.434, 13.145], ["M9", 386.434, 19.145], ["M9", 386.434, 25.145], ["M9", 386.434, 63.145], ["M9", 386.434, 69.145], ["M9", 386.434, 75.145], ["M9", 386.434, 113.145], ["M9", 386.434, 119.145], ["M9", 386.434, 125.145], ["M9", 386.434, 163.145], ["M9", 386.434, 169.145], ["M9", 386.434, 175.145], ["M9", 386.434, 213.145], ["M9", 386.434, 219.145], ["M9", 386.434, 225.145], ["M9", 411.434, 38.145], ["M9", 411.434, 44.145], ["M9", 411.434, 50.145], ["M9", 411.434, 88.145], ["M9", 411.434, 94.145], ["M9", 411.434, 100.145], ["M9", 411.434, 138.145], ["M9", 411.434, 144.145], ["M9", 411.434, 150.145], ["M9", 411.434, 188.145], ["M9", 411.434, 194.145], ["M9", 411.434, 200.145], ["M9", 411.434, 238.145], ["M9", 411.434, 244.145], ["M9", 411.434, 250.145], ["M9", 436.434, 13.145], ["M9", 436.434, 19.145], ["M9", 436.434, 25.145], ["M9", 436.434, 63.145], ["M9", 436.434, 69.145], ["M9", 436.434, 75.145], ["M9", 436.434, 113.145], ["M9", 436.434, 119.145], ["M9", 436.434, 125.145], ["M9", 436.434, 163.145], ["M9", 436.434, 169.145], ["M9", 436.434, 175.145], ["M9", 436.434, 213.145], ["M9", 436.434, 219.145], ["M9", 436.434, 225.145], ["M9", 461.434, 38.145], ["M9", 461.434, 44.145], ["M9", 461.434, 50.145], ["M9", 461.434, 88.145], ["M9", 461.434, 94.145], ["M9", 461.434, 100.145], ["M9", 461.434, 138.145], ["M9", 461.434, 144.145], ["M9", 461.434, 150.145], ["M9", 461.434, 188.145], ["M9", 461.434, 194.145], ["M9", 461.434, 200.145], ["M9", 461.434, 238.145], ["M9", 461.434, 244.145], ["M9", 461.434, 250.145], ["M9", 486.434, 13.145], ["M9", 486.434, 19.145], ["M9", 486.434, 25.145], ["M9", 486.434, 63.145], ["M9", 486.434, 69.145], ["M9", 486.434, 75.145], ["M9", 486.434, 113.145], ["M9", 486.434, 119.145], ["M9", 486.434, 125.145], ["M9", 486.434, 163.145], ["M9", 486.434, 169.145], ["M9", 486.434, 175.145], ["M9", 486.434, 213.145], ["M9", 486.434, 219.145], ["M9", 486.434, 225.145], ["M9", 511.434, 38.145], ["M9", 511.434, 44.145], ["M9", 511.434, 50.145], ["M9", 511.434, 88.145], ["M9", 511.434, 94.145], ["M9", 511.434, 100.145], ["M9", 511.434, 138.145], ["M9", 511.434, 144.145], ["M9", 511.434, 150.145], ["M9", 511.434, 188.145], ["M9", 511.434, 194.145], ["M9", 511.434, 200.145], ["M9", 511.434, 238.145], ["M9", 511.434, 244.145], ["M9", 511.434, 250.145], ["M9", 536.434, 13.145], ["M9", 536.434, 19.145], ["M9", 536.434, 25.145], ["M9", 536.434, 63.145], ["M9", 536.434, 69.145], ["M9", 536.434, 75.145], ["M9", 536.434, 113.145], ["M9", 536.434, 119.145], ["M9", 536.434, 125.145], ["M9", 536.434, 163.145], ["M9", 536.434, 169.145], ["M9", 536.434, 175.145], ["M9", 536.434, 213.145], ["M9", 536.434, 219.145], ["M9", 536.434, 225.145]]
