# Written by scripts/bump_sources.tcl from the top's grid database; do not edit.
[power]
sources.VDD = [
  ["M9", 23.415, 19.0], ["M9", 23.415, 25.0], ["M9", 23.415, 31.0], ["M9", 29.665, 19.0],
  ["M9", 29.665, 25.0], ["M9", 29.665, 31.0], ["M9", 23.415, 119.0], ["M9", 23.415, 125.0],
  ["M9", 23.415, 131.0], ["M9", 29.665, 119.0], ["M9", 29.665, 125.0], ["M9", 29.665, 131.0],
  ["M9", 23.415, 219.0], ["M9", 23.415, 225.0], ["M9", 23.415, 231.0], ["M9", 29.665, 219.0],
  ["M9", 29.665, 225.0], ["M9", 29.665, 231.0], ["M9", 73.415, 69.0], ["M9", 73.415, 75.0],
  ["M9", 73.415, 81.0], ["M9", 79.665, 69.0], ["M9", 79.665, 75.0], ["M9", 79.665, 81.0],
  ["M9", 73.415, 169.0], ["M9", 73.415, 175.0], ["M9", 73.415, 181.0], ["M9", 79.665, 169.0],
  ["M9", 79.665, 175.0], ["M9", 79.665, 181.0], ["M9", 73.415, 269.0], ["M9", 73.415, 275.0],
  ["M9", 73.415, 281.0], ["M9", 79.665, 269.0], ["M9", 79.665, 275.0], ["M9", 79.665, 281.0],
  ["M9", 123.415, 19.0], ["M9", 123.415, 25.0], ["M9", 123.415, 31.0], ["M9", 129.665, 19.0],
  ["M9", 129.665, 25.0], ["M9", 129.665, 31.0], ["M9", 123.415, 119.0], ["M9", 123.415, 125.0],
  ["M9", 123.415, 131.0], ["M9", 129.665, 119.0], ["M9", 129.665, 125.0], ["M9", 129.665, 131.0],
  ["M9", 123.415, 219.0], ["M9", 123.415, 225.0], ["M9", 123.415, 231.0], ["M9", 129.665, 219.0],
  ["M9", 129.665, 225.0], ["M9", 129.665, 231.0], ["M9", 173.415, 69.0], ["M9", 173.415, 75.0],
  ["M9", 173.415, 81.0], ["M9", 179.665, 69.0], ["M9", 179.665, 75.0], ["M9", 179.665, 81.0],
  ["M9", 173.415, 169.0], ["M9", 173.415, 175.0], ["M9", 173.415, 181.0], ["M9", 179.665, 169.0],
  ["M9", 179.665, 175.0], ["M9", 179.665, 181.0], ["M9", 173.415, 269.0], ["M9", 173.415, 275.0],
  ["M9", 173.415, 281.0], ["M9", 179.665, 269.0], ["M9", 179.665, 275.0], ["M9", 179.665, 281.0],
  ["M9", 223.415, 19.0], ["M9", 223.415, 25.0], ["M9", 223.415, 31.0], ["M9", 229.665, 19.0],
  ["M9", 229.665, 25.0], ["M9", 229.665, 31.0], ["M9", 223.415, 119.0], ["M9", 223.415, 125.0],
  ["M9", 223.415, 131.0], ["M9", 229.665, 119.0], ["M9", 229.665, 125.0], ["M9", 229.665, 131.0],
  ["M9", 223.415, 219.0], ["M9", 223.415, 225.0], ["M9", 223.415, 231.0], ["M9", 229.665, 219.0],
  ["M9", 229.665, 225.0], ["M9", 229.665, 231.0], ["M9", 273.415, 69.0], ["M9", 273.415, 75.0],
  ["M9", 273.415, 81.0], ["M9", 279.665, 69.0], ["M9", 279.665, 75.0], ["M9", 279.665, 81.0],
  ["M9", 273.415, 169.0], ["M9", 273.415, 175.0], ["M9", 273.415, 181.0], ["M9", 279.665, 169.0],
  ["M9", 279.665, 175.0], ["M9", 279.665, 181.0], ["M9", 273.415, 269.0], ["M9", 273.415, 275.0],
  ["M9", 273.415, 281.0], ["M9", 279.665, 269.0], ["M9", 279.665, 275.0], ["M9", 279.665, 281.0],
  ["M9", 323.415, 19.0], ["M9", 323.415, 25.0], ["M9", 323.415, 31.0], ["M9", 329.665, 19.0],
  ["M9", 329.665, 25.0], ["M9", 329.665, 31.0], ["M9", 323.415, 119.0], ["M9", 323.415, 125.0],
  ["M9", 323.415, 131.0], ["M9", 329.665, 119.0], ["M9", 329.665, 125.0], ["M9", 329.665, 131.0],
  ["M9", 323.415, 219.0], ["M9", 323.415, 225.0], ["M9", 323.415, 231.0], ["M9", 329.665, 219.0],
  ["M9", 329.665, 225.0], ["M9", 329.665, 231.0], ["M9", 373.415, 69.0], ["M9", 373.415, 75.0],
  ["M9", 373.415, 81.0], ["M9", 379.665, 69.0], ["M9", 379.665, 75.0], ["M9", 379.665, 81.0],
  ["M9", 373.415, 169.0], ["M9", 373.415, 175.0], ["M9", 373.415, 181.0], ["M9", 379.665, 169.0],
  ["M9", 379.665, 175.0], ["M9", 379.665, 181.0], ["M9", 373.415, 269.0], ["M9", 373.415, 275.0],
  ["M9", 373.415, 281.0], ["M9", 379.665, 269.0], ["M9", 379.665, 275.0], ["M9", 379.665, 281.0],
  ["M9", 423.415, 19.0], ["M9", 423.415, 25.0], ["M9", 423.415, 31.0], ["M9", 429.665, 19.0],
  ["M9", 429.665, 25.0], ["M9", 429.665, 31.0], ["M9", 423.415, 119.0], ["M9", 423.415, 125.0],
  ["M9", 423.415, 131.0], ["M9", 429.665, 119.0], ["M9", 429.665, 125.0], ["M9", 429.665, 131.0],
  ["M9", 423.415, 219.0], ["M9", 423.415, 225.0], ["M9", 423.415, 231.0], ["M9", 429.665, 219.0],
  ["M9", 429.665, 225.0], ["M9", 429.665, 231.0], ["M9", 473.415, 69.0], ["M9", 473.415, 75.0],
  ["M9", 473.415, 81.0], ["M9", 479.665, 69.0], ["M9", 479.665, 75.0], ["M9", 479.665, 81.0],
  ["M9", 473.415, 169.0], ["M9", 473.415, 175.0], ["M9", 473.415, 181.0], ["M9", 479.665, 169.0],
  ["M9", 479.665, 175.0], ["M9", 479.665, 181.0], ["M9", 473.415, 269.0], ["M9", 473.415, 275.0],
  ["M9", 473.415, 281.0], ["M9", 479.665, 269.0], ["M9", 479.665, 275.0], ["M9", 479.665, 281.0],
  ["M9", 523.415, 19.0], ["M9", 523.415, 25.0], ["M9", 523.415, 31.0], ["M9", 529.665, 19.0],
  ["M9", 529.665, 25.0], ["M9", 529.665, 31.0], ["M9", 523.415, 119.0], ["M9", 523.415, 125.0],
  ["M9", 523.415, 131.0], ["M9", 529.665, 119.0], ["M9", 529.665, 125.0], ["M9", 529.665, 131.0],
  ["M9", 523.415, 219.0], ["M9", 523.415, 225.0], ["M9", 523.415, 231.0], ["M9", 529.665, 219.0],
  ["M9", 529.665, 225.0], ["M9", 529.665, 231.0],
]
sources.VSS = [
  ["M9", 20.290, 69.0], ["M9", 20.290, 75.0], ["M9", 20.290, 81.0], ["M9", 26.540, 69.0],
  ["M9", 26.540, 75.0], ["M9", 26.540, 81.0], ["M9", 20.290, 169.0], ["M9", 20.290, 175.0],
  ["M9", 20.290, 181.0], ["M9", 26.540, 169.0], ["M9", 26.540, 175.0], ["M9", 26.540, 181.0],
  ["M9", 20.290, 269.0], ["M9", 20.290, 275.0], ["M9", 20.290, 281.0], ["M9", 26.540, 269.0],
  ["M9", 26.540, 275.0], ["M9", 26.540, 281.0], ["M9", 70.290, 19.0], ["M9", 70.290, 25.0],
  ["M9", 70.290, 31.0], ["M9", 76.540, 19.0], ["M9", 76.540, 25.0], ["M9", 76.540, 31.0],
  ["M9", 70.290, 119.0], ["M9", 70.290, 125.0], ["M9", 70.290, 131.0], ["M9", 76.540, 119.0],
  ["M9", 76.540, 125.0], ["M9", 76.540, 131.0], ["M9", 70.290, 219.0], ["M9", 70.290, 225.0],
  ["M9", 70.290, 231.0], ["M9", 76.540, 219.0], ["M9", 76.540, 225.0], ["M9", 76.540, 231.0],
  ["M9", 120.290, 69.0], ["M9", 120.290, 75.0], ["M9", 120.290, 81.0], ["M9", 126.540, 69.0],
  ["M9", 126.540, 75.0], ["M9", 126.540, 81.0], ["M9", 120.290, 169.0], ["M9", 120.290, 175.0],
  ["M9", 120.290, 181.0], ["M9", 126.540, 169.0], ["M9", 126.540, 175.0], ["M9", 126.540, 181.0],
  ["M9", 120.290, 269.0], ["M9", 120.290, 275.0], ["M9", 120.290, 281.0], ["M9", 126.540, 269.0],
  ["M9", 126.540, 275.0], ["M9", 126.540, 281.0], ["M9", 170.290, 19.0], ["M9", 170.290, 25.0],
  ["M9", 170.290, 31.0], ["M9", 176.540, 19.0], ["M9", 176.540, 25.0], ["M9", 176.540, 31.0],
  ["M9", 170.290, 119.0], ["M9", 170.290, 125.0], ["M9", 170.290, 131.0], ["M9", 176.540, 119.0],
  ["M9", 176.540, 125.0], ["M9", 176.540, 131.0], ["M9", 170.290, 219.0], ["M9", 170.290, 225.0],
  ["M9", 170.290, 231.0], ["M9", 176.540, 219.0], ["M9", 176.540, 225.0], ["M9", 176.540, 231.0],
  ["M9", 220.290, 69.0], ["M9", 220.290, 75.0], ["M9", 220.290, 81.0], ["M9", 226.540, 69.0],
  ["M9", 226.540, 75.0], ["M9", 226.540, 81.0], ["M9", 220.290, 169.0], ["M9", 220.290, 175.0],
  ["M9", 220.290, 181.0], ["M9", 226.540, 169.0], ["M9", 226.540, 175.0], ["M9", 226.540, 181.0],
  ["M9", 220.290, 269.0], ["M9", 220.290, 275.0], ["M9", 220.290, 281.0], ["M9", 226.540, 269.0],
  ["M9", 226.540, 275.0], ["M9", 226.540, 281.0], ["M9", 270.290, 19.0], ["M9", 270.290, 25.0],
  ["M9", 270.290, 31.0], ["M9", 276.540, 19.0], ["M9", 276.540, 25.0], ["M9", 276.540, 31.0],
  ["M9", 270.290, 119.0], ["M9", 270.290, 125.0], ["M9", 270.290, 131.0], ["M9", 276.540, 119.0],
  ["M9", 276.540, 125.0], ["M9", 276.540, 131.0], ["M9", 270.290, 219.0], ["M9", 270.290, 225.0],
  ["M9", 270.290, 231.0], ["M9", 276.540, 219.0], ["M9", 276.540, 225.0], ["M9", 276.540, 231.0],
  ["M9", 320.290, 69.0], ["M9", 320.290, 75.0], ["M9", 320.290, 81.0], ["M9", 326.540, 69.0],
  ["M9", 326.540, 75.0], ["M9", 326.540, 81.0], ["M9", 320.290, 169.0], ["M9", 320.290, 175.0],
  ["M9", 320.290, 181.0], ["M9", 326.540, 169.0], ["M9", 326.540, 175.0], ["M9", 326.540, 181.0],
  ["M9", 320.290, 269.0], ["M9", 320.290, 275.0], ["M9", 320.290, 281.0], ["M9", 326.540, 269.0],
  ["M9", 326.540, 275.0], ["M9", 326.540, 281.0], ["M9", 370.290, 19.0], ["M9", 370.290, 25.0],
  ["M9", 370.290, 31.0], ["M9", 376.540, 19.0], ["M9", 376.540, 25.0], ["M9", 376.540, 31.0],
  ["M9", 370.290, 119.0], ["M9", 370.290, 125.0], ["M9", 370.290, 131.0], ["M9", 376.540, 119.0],
  ["M9", 376.540, 125.0], ["M9", 376.540, 131.0], ["M9", 370.290, 219.0], ["M9", 370.290, 225.0],
  ["M9", 370.290, 231.0], ["M9", 376.540, 219.0], ["M9", 376.540, 225.0], ["M9", 376.540, 231.0],
  ["M9", 420.290, 69.0], ["M9", 420.290, 75.0], ["M9", 420.290, 81.0], ["M9", 426.540, 69.0],
  ["M9", 426.540, 75.0], ["M9", 426.540, 81.0], ["M9", 420.290, 169.0], ["M9", 420.290, 175.0],
  ["M9", 420.290, 181.0], ["M9", 426.540, 169.0], ["M9", 426.540, 175.0], ["M9", 426.540, 181.0],
  ["M9", 420.290, 269.0], ["M9", 420.290, 275.0], ["M9", 420.290, 281.0], ["M9", 426.540, 269.0],
  ["M9", 426.540, 275.0], ["M9", 426.540, 281.0], ["M9", 470.290, 19.0], ["M9", 470.290, 25.0],
  ["M9", 470.290, 31.0], ["M9", 476.540, 19.0], ["M9", 476.540, 25.0], ["M9", 476.540, 31.0],
  ["M9", 470.290, 119.0], ["M9", 470.290, 125.0], ["M9", 470.290, 131.0], ["M9", 476.540, 119.0],
  ["M9", 476.540, 125.0], ["M9", 476.540, 131.0], ["M9", 470.290, 219.0], ["M9", 470.290, 225.0],
  ["M9", 470.290, 231.0], ["M9", 476.540, 219.0], ["M9", 476.540, 225.0], ["M9", 476.540, 231.0],
  ["M9", 520.290, 69.0], ["M9", 520.290, 75.0], ["M9", 520.290, 81.0], ["M9", 526.540, 69.0],
  ["M9", 526.540, 75.0], ["M9", 526.540, 81.0], ["M9", 520.290, 169.0], ["M9", 520.290, 175.0],
  ["M9", 520.290, 181.0], ["M9", 526.540, 169.0], ["M9", 526.540, 175.0], ["M9", 526.540, 181.0],
  ["M9", 520.290, 269.0], ["M9", 520.290, 275.0], ["M9", 520.290, 281.0], ["M9", 526.540, 269.0],
  ["M9", 526.540, 275.0], ["M9", 526.540, 281.0],
]
