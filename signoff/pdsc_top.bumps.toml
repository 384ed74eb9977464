# Supply bumps of the top on its M9 mesh, written by scripts/bumps.py
# from the floorplan's straps. Do not edit by hand.
# die: 0.000 0.000 546.048 270.540
# pads.VDD: (20.809, 25.000) (20.809, 75.000) (20.809, 125.000) (20.809, 175.000) (20.809, 225.000) (70.809, 25.000) (70.809, 75.000) (70.809, 125.000) (70.809, 175.000) (70.809, 225.000) (120.809, 25.000) (120.809, 75.000) (120.809, 125.000) (120.809, 175.000) (120.809, 225.000) (170.809, 25.000) (170.809, 75.000) (170.809, 125.000) (170.809, 175.000) (170.809, 225.000) (220.809, 25.000) (220.809, 75.000) (220.809, 125.000) (220.809, 175.000) (220.809, 225.000) (270.809, 25.000) (270.809, 75.000) (270.809, 125.000) (270.809, 175.000) (270.809, 225.000) (320.809, 25.000) (320.809, 75.000) (320.809, 125.000) (320.809, 175.000) (320.809, 225.000) (370.809, 25.000) (370.809, 75.000) (370.809, 125.000) (370.809, 175.000) (370.809, 225.000) (420.809, 25.000) (420.809, 75.000) (420.809, 125.000) (420.809, 175.000) (420.809, 225.000) (470.809, 25.000) (470.809, 75.000) (470.809, 125.000) (470.809, 175.000) (470.809, 225.000) (520.809, 25.000) (520.809, 75.000) (520.809, 125.000) (520.809, 175.000) (520.809, 225.000)
# pads.VSS: (14.559, 50.000) (14.559, 100.000) (14.559, 150.000) (14.559, 200.000) (14.559, 250.000) (64.559, 50.000) (64.559, 100.000) (64.559, 150.000) (64.559, 200.000) (64.559, 250.000) (114.559, 50.000) (114.559, 100.000) (114.559, 150.000) (114.559, 200.000) (114.559, 250.000) (164.559, 50.000) (164.559, 100.000) (164.559, 150.000) (164.559, 200.000) (164.559, 250.000) (214.559, 50.000) (214.559, 100.000) (214.559, 150.000) (214.559, 200.000) (214.559, 250.000) (264.559, 50.000) (264.559, 100.000) (264.559, 150.000) (264.559, 200.000) (264.559, 250.000) (314.559, 50.000) (314.559, 100.000) (314.559, 150.000) (314.559, 200.000) (314.559, 250.000) (364.559, 50.000) (364.559, 100.000) (364.559, 150.000) (364.559, 200.000) (364.559, 250.000) (414.559, 50.000) (414.559, 100.000) (414.559, 150.000) (414.559, 200.000) (414.559, 250.000) (464.559, 50.000) (464.559, 100.000) (464.559, 150.000) (464.559, 200.000) (464.559, 250.000) (514.559, 50.000) (514.559, 100.000) (514.559, 150.000) (514.559, 200.000) (514.559, 250.000)
[power]
sources.VDD = [["M9", 14.559, 19.000], ["M9", 14.559, 25.000], ["M9", 14.559, 31.000], ["M9", 27.059, 19.000], ["M9", 27.059, 25.000], ["M9", 27.059, 31.000], ["M9", 14.559, 69.000], ["M9", 14.559, 75.000], ["M9", 14.559, 81.000], ["M9", 27.059, 69.000], ["M9", 27.059, 75.000], ["M9", 27.059, 81.000], ["M9", 14.559, 119.000], ["M9", 14.559, 125.000], ["M9", 14.559, 131.000], ["M9", 27.059, 119.000], ["M9", 27.059, 125.000], ["M9", 27.059, 131.000], ["M9", 14.559, 169.000], ["M9", 14.559, 175.000], ["M9", 14.559, 181.000], ["M9", 27.059, 169.000], ["M9", 27.059, 175.000], ["M9", 27.059, 181.000], ["M9", 14.559, 219.000], ["M9", 14.559, 225.000], ["M9", 14.559, 231.000], ["M9", 27.059, 219.000], ["M9", 27.059, 225.000], ["M9", 27.059, 231.000], ["M9", 64.559, 19.000], ["M9", 64.559, 25.000], ["M9", 64.559, 31.000], ["M9", 77.059, 19.000], ["M9", 77.059, 25.000], ["M9", 77.059, 31.000], ["M9", 64.559, 69.000], ["M9", 64.559, 75.000], ["M9", 64.559, 81.000], ["M9", 77.059, 69.000], ["M9", 77.059, 75.000], ["M9", 77.059, 81.000], ["M9", 64.559, 119.000], ["M9", 64.559, 125.000], ["M9", 64.559, 131.000], ["M9", 77.059, 119.000], ["M9", 77.059, 125.000], ["M9", 77.059, 131.000], ["M9", 64.559, 169.000], ["M9", 64.559, 175.000], ["M9", 64.559, 181.000], ["M9", 77.059, 169.000], ["M9", 77.059, 175.000], ["M9", 77.059, 181.000], ["M9", 64.559, 219.000], ["M9", 64.559, 225.000], ["M9", 64.559, 231.000], ["M9", 77.059, 219.000], ["M9", 77.059, 225.000], ["M9", 77.059, 231.000], ["M9", 114.559, 19.000], ["M9", 114.559, 25.000], ["M9", 114.559, 31.000], ["M9", 127.059, 19.000], ["M9", 127.059, 25.000], ["M9", 127.059, 31.000], ["M9", 114.559, 69.000], ["M9", 114.559, 75.000], ["M9", 114.559, 81.000], ["M9", 127.059, 69.000], ["M9", 127.059, 75.000], ["M9", 127.059, 81.000], ["M9", 114.559, 119.000], ["M9", 114.559, 125.000], ["M9", 114.559, 131.000], ["M9", 127.059, 119.000], ["M9", 127.059, 125.000], ["M9", 127.059, 131.000], ["M9", 114.559, 169.000], ["M9", 114.559, 175.000], ["M9", 114.559, 181.000], ["M9", 127.059, 169.000], ["M9", 127.059, 175.000], ["M9", 127.059, 181.000], ["M9", 114.559, 219.000], ["M9", 114.559, 225.000], ["M9", 114.559, 231.000], ["M9", 127.059, 219.000], ["M9", 127.059, 225.000], ["M9", 127.059, 231.000], ["M9", 164.559, 19.000], ["M9", 164.559, 25.000], ["M9", 164.559, 31.000], ["M9", 177.059, 19.000], ["M9", 177.059, 25.000], ["M9", 177.059, 31.000], ["M9", 164.559, 69.000], ["M9", 164.559, 75.000], ["M9", 164.559, 81.000], ["M9", 177.059, 69.000], ["M9", 177.059, 75.000], ["M9", 177.059, 81.000], ["M9", 164.559, 119.000], ["M9", 164.559, 125.000], ["M9", 164.559, 131.000], ["M9", 177.059, 119.000], ["M9", 177.059, 125.000], ["M9", 177.059, 131.000], ["M9", 164.559, 169.000], ["M9", 164.559, 175.000], ["M9", 164.559, 181.000], ["M9", 177.059, 169.000], ["M9", 177.059, 175.000], ["M9", 177.059, 181.000], ["M9", 164.559, 219.000], ["M9", 164.559, 225.000], ["M9", 164.559, 231.000], ["M9", 177.059, 219.000], ["M9", 177.059, 225.000], ["M9", 177.059, 231.000], ["M9", 214.559, 19.000], ["M9", 214.559, 25.000], ["M9", 214.559, 31.000], ["M9", 227.059, 19.000], ["M9", 227.059, 25.000], ["M9", 227.059, 31.000], ["M9", 214.559, 69.000], ["M9", 214.559, 75.000], ["M9", 214.559, 81.000], ["M9", 227.059, 69.000], ["M9", 227.059, 75.000], ["M9", 227.059, 81.000], ["M9", 214.559, 119.000], ["M9", 214.559, 125.000], ["M9", 214.559, 131.000], ["M9", 227.059, 119.000], ["M9", 227.059, 125.000], ["M9", 227.059, 131.000], ["M9", 214.559, 169.000], ["M9", 214.559, 175.000], ["M9", 214.559, 181.000], ["M9", 227.059, 169.000], ["M9", 227.059, 175.000], ["M9", 227.059, 181.000], ["M9", 214.559, 219.000], ["M9", 214.559, 225.000], ["M9", 214.559, 231.000], ["M9", 227.059, 219.000], ["M9", 227.059, 225.000], ["M9", 227.059, 231.000], ["M9", 264.559, 19.000], ["M9", 264.559, 25.000], ["M9", 264.559, 31.000], ["M9", 277.059, 19.000], ["M9", 277.059, 25.000], ["M9", 277.059, 31.000], ["M9", 264.559, 69.000], ["M9", 264.559, 75.000], ["M9", 264.559, 81.000], ["M9", 277.059, 69.000], ["M9", 277.059, 75.000], ["M9", 277.059, 81.000], ["M9", 264.559, 119.000], ["M9", 264.559, 125.000], ["M9", 264.559, 131.000], ["M9", 277.059, 119.000], ["M9", 277.059, 125.000], ["M9", 277.059, 131.000], ["M9", 264.559, 169.000], ["M9", 264.559, 175.000], ["M9", 264.559, 181.000], ["M9", 277.059, 169.000], ["M9", 277.059, 175.000], ["M9", 277.059, 181.000], ["M9", 264.559, 219.000], ["M9", 264.559, 225.000], ["M9", 264.559, 231.000], ["M9", 277.059, 219.000], ["M9", 277.059, 225.000], ["M9", 277.059, 231.000], ["M9", 314.559, 19.000], ["M9", 314.559, 25.000], ["M9", 314.559, 31.000], ["M9", 327.059, 19.000], ["M9", 327.059, 25.000], ["M9", 327.059, 31.000], ["M9", 314.559, 69.000], ["M9", 314.559, 75.000], ["M9", 314.559, 81.000], ["M9", 327.059, 69.000], ["M9", 327.059, 75.000], ["M9", 327.059, 81.000], ["M9", 314.559, 119.000], ["M9", 314.559, 125.000], ["M9", 314.559, 131.000], ["M9", 327.059, 119.000], ["M9", 327.059, 125.000], ["M9", 327.059, 131.000], ["M9", 314.559, 169.000], ["M9", 314.559, 175.000], ["M9", 314.559, 181.000], ["M9", 327.059, 169.000], ["M9", 327.059, 175.000], ["M9", 327.059, 181.000], ["M9", 314.559, 219.000], ["M9", 314.559, 225.000], ["M9", 314.559, 231.000], ["M9", 327.059, 219.000], ["M9", 327.059, 225.000], ["M9", 327.059, 231.000], ["M9", 364.559, 19.000], ["M9", 364.559, 25.000], ["M9", 364.559, 31.000], ["M9", 377.059, 19.000], ["M9", 377.059, 25.000], ["M9", 377.059, 31.000], ["M9", 364.559, 69.000], ["M9", 364.559, 75.000], ["M9", 364.559, 81.000], ["M9", 377.059, 69.000], ["M9", 377.059, 75.000], ["M9", 377.059, 81.000], ["M9", 364.559, 119.000], ["M9", 364.559, 125.000], ["M9", 364.559, 131.000], ["M9", 377.059, 119.000], ["M9", 377.059, 125.000], ["M9", 377.059, 131.000], ["M9", 364.559, 169.000], ["M9", 364.559, 175.000], ["M9", 364.559, 181.000], ["M9", 377.059, 169.000], ["M9", 377.059, 175.000], ["M9", 377.059, 181.000], ["M9", 364.559, 219.000], ["M9", 364.559, 225.000], ["M9", 364.559, 231.000], ["M9", 377.059, 219.000], ["M9", 377.059, 225.000], ["M9", 377.059, 231.000], ["M9", 414.559, 19.000], ["M9", 414.559, 25.000], ["M9", 414.559, 31.000], ["M9", 427.059, 19.000], ["M9", 427.059, 25.000], ["M9", 427.059, 31.000], ["M9", 414.559, 69.000], ["M9", 414.559, 75.000], ["M9", 414.559, 81.000], ["M9", 427.059, 69.000], ["M9", 427.059, 75.000], ["M9", 427.059, 81.000], ["M9", 414.559, 119.000], ["M9", 414.559, 125.000], ["M9", 414.559, 131.000], ["M9", 427.059, 119.000], ["M9", 427.059, 125.000], ["M9", 427.059, 131.000], ["M9", 414.559, 169.000], ["M9", 414.559, 175.000], ["M9", 414.559, 181.000], ["M9", 427.059, 169.000], ["M9", 427.059, 175.000], ["M9", 427.059, 181.000], ["M9", 414.559, 219.000], ["M9", 414.559, 225.000], ["M9", 414.559, 231.000], ["M9", 427.059, 219.000], ["M9", 427.059, 225.000], ["M9", 427.059, 231.000], ["M9", 464.559, 19.000], ["M9", 464.559, 25.000], ["M9", 464.559, 31.000], ["M9", 477.059, 19.000], ["M9", 477.059, 25.000], ["M9", 477.059, 31.000], ["M9", 464.559, 69.000], ["M9", 464.559, 75.000], ["M9", 464.559, 81.000], ["M9", 477.059, 69.000], ["M9", 477.059, 75.000], ["M9", 477.059, 81.000], ["M9", 464.559, 119.000], ["M9", 464.559, 125.000], ["M9", 464.559, 131.000], ["M9", 477.059, 119.000], ["M9", 477.059, 125.000], ["M9", 477.059, 131.000], ["M9", 464.559, 169.000], ["M9", 464.559, 175.000], ["M9", 464.559, 181.000], ["M9", 477.059, 169.000], ["M9", 477.059, 175.000], ["M9", 477.059, 181.000], ["M9", 464.559, 219.000], ["M9", 464.559, 225.000], ["M9", 464.559, 231.000], ["M9", 477.059, 219.000], ["M9", 477.059, 225.000], ["M9", 477.059, 231.000], ["M9", 514.559, 19.000], ["M9", 514.559, 25.000], ["M9", 514.559, 31.000], ["M9", 527.059, 19.000], ["M9", 527.059, 25.000], ["M9", 527.059, 31.000], ["M9", 514.559, 69.000], ["M9", 514.559, 75.000], ["M9", 514.559, 81.000], ["M9", 527.059, 69.000], ["M9", 527.059, 75.000], ["M9", 527.059, 81.000], ["M9", 514.559, 119.000], ["M9", 514.559, 125.000], ["M9", 514.559, 131.000], ["M9", 527.059, 119.000], ["M9", 527.059, 125.000], ["M9", 527.059, 131.000], ["M9", 514.559, 169.000], ["M9", 514.559, 175.000], ["M9", 514.559, 181.000], ["M9", 527.059, 169.000], ["M9", 527.059, 175.000], ["M9", 527.059, 181.000], ["M9", 514.559, 219.000], ["M9", 514.559, 225.000], ["M9", 514.559, 231.000], ["M9", 527.059, 219.000], ["M9", 527.059, 225.000], ["M9", 527.059, 231.000]]
sources.VSS = [["M9", 8.309, 44.000], ["M9", 8.309, 50.000], ["M9", 8.309, 56.000], ["M9", 20.809, 44.000], ["M9", 20.809, 50.000], ["M9", 20.809, 56.000], ["M9", 8.309, 94.000], ["M9", 8.309, 100.000], ["M9", 8.309, 106.000], ["M9", 20.809, 94.000], ["M9", 20.809, 100.000], ["M9", 20.809, 106.000], ["M9", 8.309, 144.000], ["M9", 8.309, 150.000], ["M9", 8.309, 156.000], ["M9", 20.809, 144.000], ["M9", 20.809, 150.000], ["M9", 20.809, 156.000], ["M9", 8.309, 194.000], ["M9", 8.309, 200.000], ["M9", 8.309, 206.000], ["M9", 20.809, 194.000], ["M9", 20.809, 200.000], ["M9", 20.809, 206.000], ["M9", 8.309, 244.000], ["M9", 8.309, 250.000], ["M9", 8.309, 256.000], ["M9", 20.809, 244.000], ["M9", 20.809, 250.000], ["M9", 20.809, 256.000], ["M9", 58.309, 44.000], ["M9", 58.309, 50.000], ["M9", 58.309, 56.000], ["M9", 70.809, 44.000], ["M9", 70.809, 50.000], ["M9", 70.809, 56.000], ["M9", 58.309, 94.000], ["M9", 58.309, 100.000], ["M9", 58.309, 106.000], ["M9", 70.809, 94.000], ["M9", 70.809, 100.000], ["M9", 70.809, 106.000], ["M9", 58.309, 144.000], ["M9", 58.309, 150.000], ["M9", 58.309, 156.000], ["M9", 70.809, 144.000], ["M9", 70.809, 150.000], ["M9", 70.809, 156.000], ["M9", 58.309, 194.000], ["M9", 58.309, 200.000], ["M9", 58.309, 206.000], ["M9", 70.809, 194.000], ["M9", 70.809, 200.000], ["M9", 70.809, 206.000], ["M9", 58.309, 244.000], ["M9", 58.309, 250.000], ["M9", 58.309, 256.000], ["M9", 70.809, 244.000], ["M9", 70.809, 250.000], ["M9", 70.809, 256.000], ["M9", 108.309, 44.000], ["M9", 108.309, 50.000], ["M9", 108.309, 56.000], ["M9", 120.809, 44.000], ["M9", 120.809, 50.000], ["M9", 120.809, 56.000], ["M9", 108.309, 94.000], ["M9", 108.309, 100.000], ["M9", 108.309, 106.000], ["M9", 120.809, 94.000], ["M9", 120.809, 100.000], ["M9", 120.809, 106.000], ["M9", 108.309, 144.000], ["M9", 108.309, 150.000], ["M9", 108.309, 156.000], ["M9", 120.809, 144.000], ["M9", 120.809, 150.000], ["M9", 120.809, 156.000], ["M9", 108.309, 194.000], ["M9", 108.309, 200.000], ["M9", 108.309, 206.000], ["M9", 120.809, 194.000], ["M9", 120.809, 200.000], ["M9", 120.809, 206.000], ["M9", 108.309, 244.000], ["M9", 108.309, 250.000], ["M9", 108.309, 256.000], ["M9", 120.809, 244.000], ["M9", 120.809, 250.000], ["M9", 120.809, 256.000], ["M9", 158.309, 44.000], ["M9", 158.309, 50.000], ["M9", 158.309, 56.000], ["M9", 170.809, 44.000], ["M9", 170.809, 50.000], ["M9", 170.809, 56.000], ["M9", 158.309, 94.000], ["M9", 158.309, 100.000], ["M9", 158.309, 106.000], ["M9", 170.809, 94.000], ["M9", 170.809, 100.000], ["M9", 170.809, 106.000], ["M9", 158.309, 144.000], ["M9", 158.309, 150.000], ["M9", 158.309, 156.000], ["M9", 170.809, 144.000], ["M9", 170.809, 150.000], ["M9", 170.809, 156.000], ["M9", 158.309, 194.000], ["M9", 158.309, 200.000], ["M9", 158.309, 206.000], ["M9", 170.809, 194.000], ["M9", 170.809, 200.000], ["M9", 170.809, 206.000], ["M9", 158.309, 244.000], ["M9", 158.309, 250.000], ["M9", 158.309, 256.000], ["M9", 170.809, 244.000], ["M9", 170.809, 250.000], ["M9", 170.809, 256.000], ["M9", 208.309, 44.000], ["M9", 208.309, 50.000], ["M9", 208.309, 56.000], ["M9", 220.809, 44.000], ["M9", 220.809, 50.000], ["M9", 220.809, 56.000], ["M9", 208.309, 94.000], ["M9", 208.309, 100.000], ["M9", 208.309, 106.000], ["M9", 220.809, 94.000], ["M9", 220.809, 100.000], ["M9", 220.809, 106.000], ["M9", 208.309, 144.000], ["M9", 208.309, 150.000], ["M9", 208.309, 156.000], ["M9", 220.809, 144.000], ["M9", 220.809, 150.000], ["M9", 220.809, 156.000], ["M9", 208.309, 194.000], ["M9", 208.309, 200.000], ["M9", 208.309, 206.000], ["M9", 220.809, 194.000], ["M9", 220.809, 200.000], ["M9", 220.809, 206.000], ["M9", 208.309, 244.000], ["M9", 208.309, 250.000], ["M9", 208.309, 256.000], ["M9", 220.809, 244.000], ["M9", 220.809, 250.000], ["M9", 220.809, 256.000], ["M9", 258.309, 44.000], ["M9", 258.309, 50.000], ["M9", 258.309, 56.000], ["M9", 270.809, 44.000], ["M9", 270.809, 50.000], ["M9", 270.809, 56.000], ["M9", 258.309, 94.000], ["M9", 258.309, 100.000], ["M9", 258.309, 106.000], ["M9", 270.809, 94.000], ["M9", 270.809, 100.000], ["M9", 270.809, 106.000], ["M9", 258.309, 144.000], ["M9", 258.309, 150.000], ["M9", 258.309, 156.000], ["M9", 270.809, 144.000], ["M9", 270.809, 150.000], ["M9", 270.809, 156.000], ["M9", 258.309, 194.000], ["M9", 258.309, 200.000], ["M9", 258.309, 206.000], ["M9", 270.809, 194.000], ["M9", 270.809, 200.000], ["M9", 270.809, 206.000], ["M9", 258.309, 244.000], ["M9", 258.309, 250.000], ["M9", 258.309, 256.000], ["M9", 270.809, 244.000], ["M9", 270.809, 250.000], ["M9", 270.809, 256.000], ["M9", 308.309, 44.000], ["M9", 308.309, 50.000], ["M9", 308.309, 56.000], ["M9", 320.809, 44.000], ["M9", 320.809, 50.000], ["M9", 320.809, 56.000], ["M9", 308.309, 94.000], ["M9", 308.309, 100.000], ["M9", 308.309, 106.000], ["M9", 320.809, 94.000], ["M9", 320.809, 100.000], ["M9", 320.809, 106.000], ["M9", 308.309, 144.000], ["M9", 308.309, 150.000], ["M9", 308.309, 156.000], ["M9", 320.809, 144.000], ["M9", 320.809, 150.000], ["M9", 320.809, 156.000], ["M9", 308.309, 194.000], ["M9", 308.309, 200.000], ["M9", 308.309, 206.000], ["M9", 320.809, 194.000], ["M9", 320.809, 200.000], ["M9", 320.809, 206.000], ["M9", 308.309, 244.000], ["M9", 308.309, 250.000], ["M9", 308.309, 256.000], ["M9", 320.809, 244.000], ["M9", 320.809, 250.000], ["M9", 320.809, 256.000], ["M9", 358.309, 44.000], ["M9", 358.309, 50.000], ["M9", 358.309, 56.000], ["M9", 370.809, 44.000], ["M9", 370.809, 50.000], ["M9", 370.809, 56.000], ["M9", 358.309, 94.000], ["M9", 358.309, 100.000], ["M9", 358.309, 106.000], ["M9", 370.809, 94.000], ["M9", 370.809, 100.000], ["M9", 370.809, 106.000], ["M9", 358.309, 144.000], ["M9", 358.309, 150.000], ["M9", 358.309, 156.000], ["M9", 370.809, 144.000], ["M9", 370.809, 150.000], ["M9", 370.809, 156.000], ["M9", 358.309, 194.000], ["M9", 358.309, 200.000], ["M9", 358.309, 206.000], ["M9", 370.809, 194.000], ["M9", 370.809, 200.000], ["M9", 370.809, 206.000], ["M9", 358.309, 244.000], ["M9", 358.309, 250.000], ["M9", 358.309, 256.000], ["M9", 370.809, 244.000], ["M9", 370.809, 250.000], ["M9", 370.809, 256.000], ["M9", 408.309, 44.000], ["M9", 408.309, 50.000], ["M9", 408.309, 56.000], ["M9", 420.809, 44.000], ["M9", 420.809, 50.000], ["M9", 420.809, 56.000], ["M9", 408.309, 94.000], ["M9", 408.309, 100.000], ["M9", 408.309, 106.000], ["M9", 420.809, 94.000], ["M9", 420.809, 100.000], ["M9", 420.809, 106.000], ["M9", 408.309, 144.000], ["M9", 408.309, 150.000], ["M9", 408.309, 156.000], ["M9", 420.809, 144.000], ["M9", 420.809, 150.000], ["M9", 420.809, 156.000], ["M9", 408.309, 194.000], ["M9", 408.309, 200.000], ["M9", 408.309, 206.000], ["M9", 420.809, 194.000], ["M9", 420.809, 200.000], ["M9", 420.809, 206.000], ["M9", 408.309, 244.000], ["M9", 408.309, 250.000], ["M9", 408.309, 256.000], ["M9", 420.809, 244.000], ["M9", 420.809, 250.000], ["M9", 420.809, 256.000], ["M9", 458.309, 44.000], ["M9", 458.309, 50.000], ["M9", 458.309, 56.000], ["M9", 470.809, 44.000], ["M9", 470.809, 50.000], ["M9", 470.809, 56.000], ["M9", 458.309, 94.000], ["M9", 458.309, 100.000], ["M9", 458.309, 106.000], ["M9", 470.809, 94.000], ["M9", 470.809, 100.000], ["M9", 470.809, 106.000], ["M9", 458.309, 144.000], ["M9", 458.309, 150.000], ["M9", 458.309, 156.000], ["M9", 470.809, 144.000], ["M9", 470.809, 150.000], ["M9", 470.809, 156.000], ["M9", 458.309, 194.000], ["M9", 458.309, 200.000], ["M9", 458.309, 206.000], ["M9", 470.809, 194.000], ["M9", 470.809, 200.000], ["M9", 470.809, 206.000], ["M9", 458.309, 244.000], ["M9", 458.309, 250.000], ["M9", 458.309, 256.000], ["M9", 470.809, 244.000], ["M9", 470.809, 250.000], ["M9", 470.809, 256.000], ["M9", 508.309, 44.000], ["M9", 508.309, 50.000], ["M9", 508.309, 56.000], ["M9", 520.809, 44.000], ["M9", 520.809, 50.000], ["M9", 520.809, 56.000], ["M9", 508.309, 94.000], ["M9", 508.309, 100.000], ["M9", 508.309, 106.000], ["M9", 520.809, 94.000], ["M9", 520.809, 100.000], ["M9", 520.809, 106.000], ["M9", 508.309, 144.000], ["M9", 508.309, 150.000], ["M9", 508.309, 156.000], ["M9", 520.809, 144.000], ["M9", 520.809, 150.000], ["M9", 520.809, 156.000], ["M9", 508.309, 194.000], ["M9", 508.309, 200.000], ["M9", 508.309, 206.000], ["M9", 520.809, 194.000], ["M9", 520.809, 200.000], ["M9", 520.809, 206.000], ["M9", 508.309, 244.000], ["M9", 508.309, 250.000], ["M9", 508.309, 256.000], ["M9", 520.809, 244.000], ["M9", 520.809, 250.000], ["M9", 520.809, 256.000]]
