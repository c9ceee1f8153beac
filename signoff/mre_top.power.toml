# Written by flow/pdn.tcl from the top's final die and M9 mesh (build/mre_top/power_sources.toml).
# Each bump is a 16 um M9 pad on its rail's strap, fed at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000], ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000], ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000], ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000], ["M9", 25.000, 219.000], ["M9", 25.000, 225.000], ["M9", 25.000, 231.000], ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000], ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000], ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000], ["M9", 75.000, 169.000], ["M9", 75.000, 175.000], ["M9", 75.000, 181.000], ["M9", 75.000, 219.000], ["M9", 75.000, 225.000], ["M9", 75.000, 231.000], ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000], ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000], ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000], ["M9", 125.000, 169.000], ["M9", 125.000, 175.000], ["M9", 125.000, 181.000], ["M9", 125.000, 219.000], ["M9", 125.000, 225.000], ["M9", 125.000, 231.000], ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000], ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000], ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000], ["M9", 175.000, 169.000], ["M9", 175.000, 175.000], ["M9", 175.000, 181.000], ["M9", 175.000, 219.000], ["M9", 175.000, 225.000], ["M9", 175.000, 231.000], ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000], ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000], ["M9", 225.000, 119.000], ["M9", 225.000, 125.000], ["M9", 225.000, 131.000], ["M9", 225.000, 169.000], ["M9", 225.000, 175.000], ["M9", 225.000, 181.000], ["M9", 225.000, 219.000], ["M9", 225.000, 225.000], ["M9", 225.000, 231.000], ["M9", 275.000, 19.000], ["M9", 275.000, 25.000], ["M9", 275.000, 31.000], ["M9", 275.000, 69.000], ["M9", 275.000, 75.000], ["M9", 275.000, 81.000], ["M9", 275.000, 119.000], ["M9", 275.000, 125.000], ["M9", 275.000, 131.000], ["M9", 275.000, 169.000], ["M9", 275.000, 175.000], ["M9", 275.000, 181.000], ["M9", 275.000, 219.000], ["M9", 275.000, 225.000], ["M9", 275.000, 231.000], ["M9", 325.000, 19.000], ["M9", 325.000, 25.000], ["M9", 325.000, 31.000], ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000], ["M9", 325.000, 119.000], ["M9", 325.000, 125.000], ["M9", 325.000, 131.000], ["M9", 325.000, 169.000], ["M9", 325.000, 175.000], ["M9", 325.000, 181.000], ["M9", 325.000, 219.000], ["M9", 325.000, 225.000], ["M9", 325.000, 231.000], ["M9", 375.000, 19.000], ["M9", 375.000, 25.000], ["M9", 375.000, 31.000], ["M9", 375.000, 69.000], ["M9", 375.000, 75.000], ["M9", 375.000, 81.000], ["M9", 375.000, 119.000], ["M9", 375.000, 125.000], ["M9", 375.000, 131.000], ["M9", 375.000, 169.000], ["M9", 375.000, 175.000], ["M9", 375.000, 181.000], ["M9", 375.000, 219.000], ["M9", 375.000, 225.000], ["M9", 375.000, 231.000]
]
sources.VSS = [
  ["M9", 50.000, 44.000], ["M9", 50.000, 50.000], ["M9", 50.000, 56.000], ["M9", 50.000, 94.000], ["M9", 50.000, 100.000], ["M9", 50.000, 106.000], ["M9", 50.000, 144.000], ["M9", 50.000, 150.000], ["M9", 50.000, 156.000], ["M9", 50.000, 194.000], ["M9", 50.000, 200.000], ["M9", 50.000, 206.000], ["M9", 100.000, 44.000], ["M9", 100.000, 50.000], ["M9", 100.000, 56.000], ["M9", 100.000, 94.000], ["M9", 100.000, 100.000], ["M9", 100.000, 106.000], ["M9", 100.000, 144.000], ["M9", 100.000, 150.000], ["M9", 100.000, 156.000], ["M9", 100.000, 194.000], ["M9", 100.000, 200.000], ["M9", 100.000, 206.000], ["M9", 150.000, 44.000], ["M9", 150.000, 50.000], ["M9", 150.000, 56.000], ["M9", 150.000, 94.000], ["M9", 150.000, 100.000], ["M9", 150.000, 106.000], ["M9", 150.000, 144.000], ["M9", 150.000, 150.000], ["M9", 150.000, 156.000], ["M9", 150.000, 194.000], ["M9", 150.000, 200.000], ["M9", 150.000, 206.000], ["M9", 200.000, 44.000], ["M9", 200.000, 50.000], ["M9", 200.000, 56.000], ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000], ["M9", 200.000, 144.000], ["M9", 200.000, 150.000], ["M9", 200.000, 156.000], ["M9", 200.000, 194.000], ["M9", 200.000, 200.000], ["M9", 200.000, 206.000], ["M9", 250.000, 44.000], ["M9", 250.000, 50.000], ["M9", 250.000, 56.000], ["M9", 250.000, 94.000], ["M9", 250.000, 100.000], ["M9", 250.000, 106.000], ["M9", 250.000, 144.000], ["M9", 250.000, 150.000], ["M9", 250.000, 156.000], ["M9", 250.000, 194.000], ["M9", 250.000, 200.000], ["M9", 250.000, 206.000], ["M9", 300.000, 44.000], ["M9", 300.000, 50.000], ["M9", 300.000, 56.000], ["M9", 300.000, 94.000], ["M9", 300.000, 100.000], ["M9", 300.000, 106.000], ["M9", 300.000, 144.000], ["M9", 300.000, 150.000], ["M9", 300.000, 156.000], ["M9", 300.000, 194.000], ["M9", 300.000, 200.000], ["M9", 300.000, 206.000], ["M9", 350.000, 44.000], ["M9", 350.000, 50.000], ["M9", 350.000, 56.000], ["M9", 350.000, 94.000], ["M9", 350.000, 100.000], ["M9", 350.000, 106.000], ["M9", 350.000, 144.000], ["M9", 350.000, 150.000], ["M9", 350.000, 156.000], ["M9", 350.000, 194.000], ["M9", 350.000, 200.000], ["M9", 350.000, 206.000]
]
