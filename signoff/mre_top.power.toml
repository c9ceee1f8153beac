# Written by flow/pdn.tcl from the top's final die and M9 mesh (build/mre_top/power_sources.toml).
# Each bump is a 16 um M9 pad on every strap of its rail under it, each strap fed at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 22.500, 19.000], ["M9", 22.500, 25.000], ["M9", 22.500, 31.000], ["M9", 27.500, 19.000], ["M9", 27.500, 25.000], ["M9", 27.500, 31.000], ["M9", 22.500, 69.000], ["M9", 22.500, 75.000], ["M9", 22.500, 81.000], ["M9", 27.500, 69.000], ["M9", 27.500, 75.000], ["M9", 27.500, 81.000], ["M9", 22.500, 119.000], ["M9", 22.500, 125.000], ["M9", 22.500, 131.000], ["M9", 27.500, 119.000], ["M9", 27.500, 125.000], ["M9", 27.500, 131.000], ["M9", 22.500, 169.000], ["M9", 22.500, 175.000], ["M9", 22.500, 181.000], ["M9", 27.500, 169.000], ["M9", 27.500, 175.000], ["M9", 27.500, 181.000], ["M9", 22.500, 219.000], ["M9", 22.500, 225.000], ["M9", 22.500, 231.000], ["M9", 27.500, 219.000], ["M9", 27.500, 225.000], ["M9", 27.500, 231.000], ["M9", 72.500, 19.000], ["M9", 72.500, 25.000], ["M9", 72.500, 31.000], ["M9", 77.500, 19.000], ["M9", 77.500, 25.000], ["M9", 77.500, 31.000], ["M9", 72.500, 69.000], ["M9", 72.500, 75.000], ["M9", 72.500, 81.000], ["M9", 77.500, 69.000], ["M9", 77.500, 75.000], ["M9", 77.500, 81.000], ["M9", 72.500, 119.000], ["M9", 72.500, 125.000], ["M9", 72.500, 131.000], ["M9", 77.500, 119.000], ["M9", 77.500, 125.000], ["M9", 77.500, 131.000], ["M9", 72.500, 169.000], ["M9", 72.500, 175.000], ["M9", 72.500, 181.000], ["M9", 77.500, 169.000], ["M9", 77.500, 175.000], ["M9", 77.500, 181.000], ["M9", 72.500, 219.000], ["M9", 72.500, 225.000], ["M9", 72.500, 231.000], ["M9", 77.500, 219.000], ["M9", 77.500, 225.000], ["M9", 77.500, 231.000], ["M9", 122.500, 19.000], ["M9", 122.500, 25.000], ["M9", 122.500, 31.000], ["M9", 127.500, 19.000], ["M9", 127.500, 25.000], ["M9", 127.500, 31.000], ["M9", 122.500, 69.000], ["M9", 122.500, 75.000], ["M9", 122.500, 81.000], ["M9", 127.500, 69.000], ["M9", 127.500, 75.000], ["M9", 127.500, 81.000], ["M9", 122.500, 119.000], ["M9", 122.500, 125.000], ["M9", 122.500, 131.000], ["M9", 127.500, 119.000], ["M9", 127.500, 125.000], ["M9", 127.500, 131.000], ["M9", 122.500, 169.000], ["M9", 122.500, 175.000], ["M9", 122.500, 181.000], ["M9", 127.500, 169.000], ["M9", 127.500, 175.000], ["M9", 127.500, 181.000], ["M9", 122.500, 219.000], ["M9", 122.500, 225.000], ["M9", 122.500, 231.000], ["M9", 127.500, 219.000], ["M9", 127.500, 225.000], ["M9", 127.500, 231.000], ["M9", 172.500, 19.000], ["M9", 172.500, 25.000], ["M9", 172.500, 31.000], ["M9", 177.500, 19.000], ["M9", 177.500, 25.000], ["M9", 177.500, 31.000], ["M9", 172.500, 69.000], ["M9", 172.500, 75.000], ["M9", 172.500, 81.000], ["M9", 177.500, 69.000], ["M9", 177.500, 75.000], ["M9", 177.500, 81.000], ["M9", 172.500, 119.000], ["M9", 172.500, 125.000], ["M9", 172.500, 131.000], ["M9", 177.500, 119.000], ["M9", 177.500, 125.000], ["M9", 177.500, 131.000], ["M9", 172.500, 169.000], ["M9", 172.500, 175.000], ["M9", 172.500, 181.000], ["M9", 177.500, 169.000], ["M9", 177.500, 175.000], ["M9", 177.500, 181.000], ["M9", 172.500, 219.000], ["M9", 172.500, 225.000], ["M9", 172.500, 231.000], ["M9", 177.500, 219.000], ["M9", 177.500, 225.000], ["M9", 177.500, 231.000], ["M9", 222.500, 19.000], ["M9", 222.500, 25.000], ["M9", 222.500, 31.000], ["M9", 227.500, 19.000], ["M9", 227.500, 25.000], ["M9", 227.500, 31.000], ["M9", 222.500, 69.000], ["M9", 222.500, 75.000], ["M9", 222.500, 81.000], ["M9", 227.500, 69.000], ["M9", 227.500, 75.000], ["M9", 227.500, 81.000], ["M9", 222.500, 119.000], ["M9", 222.500, 125.000], ["M9", 222.500, 131.000], ["M9", 227.500, 119.000], ["M9", 227.500, 125.000], ["M9", 227.500, 131.000], ["M9", 222.500, 169.000], ["M9", 222.500, 175.000], ["M9", 222.500, 181.000], ["M9", 227.500, 169.000], ["M9", 227.500, 175.000], ["M9", 227.500, 181.000], ["M9", 222.500, 219.000], ["M9", 222.500, 225.000], ["M9", 222.500, 231.000], ["M9", 227.500, 219.000], ["M9", 227.500, 225.000], ["M9", 227.500, 231.000], ["M9", 272.500, 19.000], ["M9", 272.500, 25.000], ["M9", 272.500, 31.000], ["M9", 277.500, 19.000], ["M9", 277.500, 25.000], ["M9", 277.500, 31.000], ["M9", 272.500, 69.000], ["M9", 272.500, 75.000], ["M9", 272.500, 81.000], ["M9", 277.500, 69.000], ["M9", 277.500, 75.000], ["M9", 277.500, 81.000], ["M9", 272.500, 119.000], ["M9", 272.500, 125.000], ["M9", 272.500, 131.000], ["M9", 277.500, 119.000], ["M9", 277.500, 125.000], ["M9", 277.500, 131.000], ["M9", 272.500, 169.000], ["M9", 272.500, 175.000], ["M9", 272.500, 181.000], ["M9", 277.500, 169.000], ["M9", 277.500, 175.000], ["M9", 277.500, 181.000], ["M9", 272.500, 219.000], ["M9", 272.500, 225.000], ["M9", 272.500, 231.000], ["M9", 277.500, 219.000], ["M9", 277.500, 225.000], ["M9", 277.500, 231.000], ["M9", 322.500, 19.000], ["M9", 322.500, 25.000], ["M9", 322.500, 31.000], ["M9", 327.500, 19.000], ["M9", 327.500, 25.000], ["M9", 327.500, 31.000], ["M9", 322.500, 69.000], ["M9", 322.500, 75.000], ["M9", 322.500, 81.000], ["M9", 327.500, 69.000], ["M9", 327.500, 75.000], ["M9", 327.500, 81.000], ["M9", 322.500, 119.000], ["M9", 322.500, 125.000], ["M9", 322.500, 131.000], ["M9", 327.500, 119.000], ["M9", 327.500, 125.000], ["M9", 327.500, 131.000], ["M9", 322.500, 169.000], ["M9", 322.500, 175.000], ["M9", 322.500, 181.000], ["M9", 327.500, 169.000], ["M9", 327.500, 175.000], ["M9", 327.500, 181.000], ["M9", 322.500, 219.000], ["M9", 322.500, 225.000], ["M9", 322.500, 231.000], ["M9", 327.500, 219.000], ["M9", 327.500, 225.000], ["M9", 327.500, 231.000], ["M9", 372.500, 19.000], ["M9", 372.500, 25.000], ["M9", 372.500, 31.000], ["M9", 377.500, 19.000], ["M9", 377.500, 25.000], ["M9", 377.500, 31.000], ["M9", 372.500, 69.000], ["M9", 372.500, 75.000], ["M9", 372.500, 81.000], ["M9", 377.500, 69.000], ["M9", 377.500, 75.000], ["M9", 377.500, 81.000], ["M9", 372.500, 119.000], ["M9", 372.500, 125.000], ["M9", 372.500, 131.000], ["M9", 377.500, 119.000], ["M9", 377.500, 125.000], ["M9", 377.500, 131.000], ["M9", 372.500, 169.000], ["M9", 372.500, 175.000], ["M9", 372.500, 181.000], ["M9", 377.500, 169.000], ["M9", 377.500, 175.000], ["M9", 377.500, 181.000], ["M9", 372.500, 219.000], ["M9", 372.500, 225.000], ["M9", 372.500, 231.000], ["M9", 377.500, 219.000], ["M9", 377.500, 225.000], ["M9", 377.500, 231.000]
]
sources.VSS = [
  ["M9", 45.000, 44.000], ["M9", 45.000, 50.000], ["M9", 45.000, 56.000], ["M9", 50.000, 44.000], ["M9", 50.000, 50.000], ["M9", 50.000, 56.000], ["M9", 55.000, 44.000], ["M9", 55.000, 50.000], ["M9", 55.000, 56.000], ["M9", 45.000, 94.000], ["M9", 45.000, 100.000], ["M9", 45.000, 106.000], ["M9", 50.000, 94.000], ["M9", 50.000, 100.000], ["M9", 50.000, 106.000], ["M9", 55.000, 94.000], ["M9", 55.000, 100.000], ["M9", 55.000, 106.000], ["M9", 45.000, 144.000], ["M9", 45.000, 150.000], ["M9", 45.000, 156.000], ["M9", 50.000, 144.000], ["M9", 50.000, 150.000], ["M9", 50.000, 156.000], ["M9", 55.000, 144.000], ["M9", 55.000, 150.000], ["M9", 55.000, 156.000], ["M9", 45.000, 194.000], ["M9", 45.000, 200.000], ["M9", 45.000, 206.000], ["M9", 50.000, 194.000], ["M9", 50.000, 200.000], ["M9", 50.000, 206.000], ["M9", 55.000, 194.000], ["M9", 55.000, 200.000], ["M9", 55.000, 206.000], ["M9", 95.000, 44.000], ["M9", 95.000, 50.000], ["M9", 95.000, 56.000], ["M9", 100.000, 44.000], ["M9", 100.000, 50.000], ["M9", 100.000, 56.000], ["M9", 105.000, 44.000], ["M9", 105.000, 50.000], ["M9", 105.000, 56.000], ["M9", 95.000, 94.000], ["M9", 95.000, 100.000], ["M9", 95.000, 106.000], ["M9", 100.000, 94.000], ["M9", 100.000, 100.000], ["M9", 100.000, 106.000], ["M9", 105.000, 94.000], ["M9", 105.000, 100.000], ["M9", 105.000, 106.000], ["M9", 95.000, 144.000], ["M9", 95.000, 150.000], ["M9", 95.000, 156.000], ["M9", 100.000, 144.000], ["M9", 100.000, 150.000], ["M9", 100.000, 156.000], ["M9", 105.000, 144.000], ["M9", 105.000, 150.000], ["M9", 105.000, 156.000], ["M9", 95.000, 194.000], ["M9", 95.000, 200.000], ["M9", 95.000, 206.000], ["M9", 100.000, 194.000], ["M9", 100.000, 200.000], ["M9", 100.000, 206.000], ["M9", 105.000, 194.000], ["M9", 105.000, 200.000], ["M9", 105.000, 206.000], ["M9", 145.000, 44.000], ["M9", 145.000, 50.000], ["M9", 145.000, 56.000], ["M9", 150.000, 44.000], ["M9", 150.000, 50.000], ["M9", 150.000, 56.000], ["M9", 155.000, 44.000], ["M9", 155.000, 50.000], ["M9", 155.000, 56.000], ["M9", 145.000, 94.000], ["M9", 145.000, 100.000], ["M9", 145.000, 106.000], ["M9", 150.000, 94.000], ["M9", 150.000, 100.000], ["M9", 150.000, 106.000], ["M9", 155.000, 94.000], ["M9", 155.000, 100.000], ["M9", 155.000, 106.000], ["M9", 145.000, 144.000], ["M9", 145.000, 150.000], ["M9", 145.000, 156.000], ["M9", 150.000, 144.000], ["M9", 150.000, 150.000], ["M9", 150.000, 156.000], ["M9", 155.000, 144.000], ["M9", 155.000, 150.000], ["M9", 155.000, 156.000], ["M9", 145.000, 194.000], ["M9", 145.000, 200.000], ["M9", 145.000, 206.000], ["M9", 150.000, 194.000], ["M9", 150.000, 200.000], ["M9", 150.000, 206.000], ["M9", 155.000, 194.000], ["M9", 155.000, 200.000], ["M9", 155.000, 206.000], ["M9", 195.000, 44.000], ["M9", 195.000, 50.000], ["M9", 195.000, 56.000], ["M9", 200.000, 44.000], ["M9", 200.000, 50.000], ["M9", 200.000, 56.000], ["M9", 205.000, 44.000], ["M9", 205.000, 50.000], ["M9", 205.000, 56.000], ["M9", 195.000, 94.000], ["M9", 195.000, 100.000], ["M9", 195.000, 106.000], ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000], ["M9", 205.000, 94.000], ["M9", 205.000, 100.000], ["M9", 205.000, 106.000], ["M9", 195.000, 144.000], ["M9", 195.000, 150.000], ["M9", 195.000, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 150.000], ["M9", 200.000, 156.000], ["M9", 205.000, 144.000], ["M9", 205.000, 150.000], ["M9", 205.000, 156.000], ["M9", 195.000, 194.000], ["M9", 195.000, 200.000], ["M9", 195.000, 206.000], ["M9", 200.000, 194.000], ["M9", 200.000, 200.000], ["M9", 200.000, 206.000], ["M9", 205.000, 194.000], ["M9", 205.000, 200.000], ["M9", 205.000, 206.000], ["M9", 245.000, 44.000], ["M9", 245.000, 50.000], ["M9", 245.000, 56.000], ["M9", 250.000, 44.000], ["M9", 250.000, 50.000], ["M9", 250.000, 56.000], ["M9", 255.000, 44.000], ["M9", 255.000, 50.000], ["M9", 255.000, 56.000], ["M9", 245.000, 94.000], ["M9", 245.000, 100.000], ["M9", 245.000, 106.000], ["M9", 250.000, 94.000], ["M9", 250.000, 100.000], ["M9", 250.000, 106.000], ["M9", 255.000, 94.000], ["M9", 255.000, 100.000], ["M9", 255.000, 106.000], ["M9", 245.000, 144.000], ["M9", 245.000, 150.000], ["M9", 245.000, 156.000], ["M9", 250.000, 144.000], ["M9", 250.000, 150.000], ["M9", 250.000, 156.000], ["M9", 255.000, 144.000], ["M9", 255.000, 150.000], ["M9", 255.000, 156.000], ["M9", 245.000, 194.000], ["M9", 245.000, 200.000], ["M9", 245.000, 206.000], ["M9", 250.000, 194.000], ["M9", 250.000, 200.000], ["M9", 250.000, 206.000], ["M9", 255.000, 194.000], ["M9", 255.000, 200.000], ["M9", 255.000, 206.000], ["M9", 295.000, 44.000], ["M9", 295.000, 50.000], ["M9", 295.000, 56.000], ["M9", 300.000, 44.000], ["M9", 300.000, 50.000], ["M9", 300.000, 56.000], ["M9", 305.000, 44.000], ["M9", 305.000, 50.000], ["M9", 305.000, 56.000], ["M9", 295.000, 94.000], ["M9", 295.000, 100.000], ["M9", 295.000, 106.000], ["M9", 300.000, 94.000], ["M9", 300.000, 100.000], ["M9", 300.000, 106.000], ["M9", 305.000, 94.000], ["M9", 305.000, 100.000], ["M9", 305.000, 106.000], ["M9", 295.000, 144.000], ["M9", 295.000, 150.000], ["M9", 295.000, 156.000], ["M9", 300.000, 144.000], ["M9", 300.000, 150.000], ["M9", 300.000, 156.000], ["M9", 305.000, 144.000], ["M9", 305.000, 150.000], ["M9", 305.000, 156.000], ["M9", 295.000, 194.000], ["M9", 295.000, 200.000], ["M9", 295.000, 206.000], ["M9", 300.000, 194.000], ["M9", 300.000, 200.000], ["M9", 300.000, 206.000], ["M9", 305.000, 194.000], ["M9", 305.000, 200.000], ["M9", 305.000, 206.000], ["M9", 345.000, 44.000], ["M9", 345.000, 50.000], ["M9", 345.000, 56.000], ["M9", 350.000, 44.000], ["M9", 350.000, 50.000], ["M9", 350.000, 56.000], ["M9", 355.000, 44.000], ["M9", 355.000, 50.000], ["M9", 355.000, 56.000], ["M9", 345.000, 94.000], ["M9", 345.000, 100.000], ["M9", 345.000, 106.000], ["M9", 350.000, 94.000], ["M9", 350.000, 100.000], ["M9", 350.000, 106.000], ["M9", 355.000, 94.000], ["M9", 355.000, 100.000], ["M9", 355.000, 106.000], ["M9", 345.000, 144.000], ["M9", 345.000, 150.000], ["M9", 345.000, 156.000], ["M9", 350.000, 144.000], ["M9", 350.000, 150.000], ["M9", 350.000, 156.000], ["M9", 355.000, 144.000], ["M9", 355.000, 150.000], ["M9", 355.000, 156.000], ["M9", 345.000, 194.000], ["M9", 345.000, 200.000], ["M9", 345.000, 206.000], ["M9", 350.000, 194.000], ["M9", 350.000, 200.000], ["M9", 350.000, 206.000], ["M9", 355.000, 194.000], ["M9", 355.000, 200.000], ["M9", 355.000, 206.000]
]
