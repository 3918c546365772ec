# Written by scripts/bump_sources.py from build/obelisk_pfu/6_final.odb.
[power]
sources.VDD = [["M9", 35.280, 19.000], ["M9", 35.280, 23.000], ["M9", 35.280, 27.000], ["M9", 35.280, 31.000], ["M9", 35.280, 69.000], ["M9", 35.280, 73.000], ["M9", 35.280, 77.000], ["M9", 35.280, 81.000], ["M9", 35.280, 119.000], ["M9", 35.280, 123.000], ["M9", 35.280, 127.000], ["M9", 35.280, 131.000], ["M9", 35.280, 169.000], ["M9", 35.280, 173.000], ["M9", 35.280, 177.000], ["M9", 35.280, 181.000], ["M9", 35.280, 219.000], ["M9", 35.280, 223.000], ["M9", 35.280, 227.000], ["M9", 35.280, 231.000], ["M9", 35.280, 269.000], ["M9", 35.280, 273.000], ["M9", 35.280, 277.000], ["M9", 35.280, 281.000], ["M9", 85.280, 19.000], ["M9", 85.280, 23.000], ["M9", 85.280, 27.000], ["M9", 85.280, 31.000], ["M9", 85.280, 69.000], ["M9", 85.280, 73.000], ["M9", 85.280, 77.000], ["M9", 85.280, 81.000], ["M9", 85.280, 119.000], ["M9", 85.280, 123.000], ["M9", 85.280, 127.000], ["M9", 85.280, 131.000], ["M9", 85.280, 169.000], ["M9", 85.280, 173.000], ["M9", 85.280, 177.000], ["M9", 85.280, 181.000], ["M9", 85.280, 219.000], ["M9", 85.280, 223.000], ["M9", 85.280, 227.000], ["M9", 85.280, 231.000], ["M9", 85.280, 269.000], ["M9", 85.280, 273.000], ["M9", 85.280, 277.000], ["M9", 85.280, 281.000], ["M9", 135.280, 19.000], ["M9", 135.280, 23.000], ["M9", 135.280, 27.000], ["M9", 135.280, 31.000], ["M9", 135.280, 69.000], ["M9", 135.280, 73.000], ["M9", 135.280, 77.000], ["M9", 135.280, 81.000], ["M9", 135.280, 119.000], ["M9", 135.280, 123.000], ["M9", 135.280, 127.000], ["M9", 135.280, 131.000], ["M9", 135.280, 169.000], ["M9", 135.280, 173.000], ["M9", 135.280, 177.000], ["M9", 135.280, 181.000], ["M9", 135.280, 219.000], ["M9", 135.280, 223.000], ["M9", 135.280, 227.000], ["M9", 135.280, 231.000], ["M9", 135.280, 269.000], ["M9", 135.280, 273.000], ["M9", 135.280, 277.000], ["M9", 135.280, 281.000], ["M9", 185.280, 19.000], ["M9", 185.280, 23.000], ["M9", 185.280, 27.000], ["M9", 185.280, 31.000], ["M9", 185.280, 69.000], ["M9", 185.280, 73.000], ["M9", 185.280, 77.000], ["M9", 185.280, 81.000], ["M9", 185.280, 119.000], ["M9", 185.280, 123.000], ["M9", 185.280, 127.000], ["M9", 185.280, 131.000], ["M9", 185.280, 169.000], ["M9", 185.280, 173.000], ["M9", 185.280, 177.000], ["M9", 185.280, 181.000], ["M9", 185.280, 219.000], ["M9", 185.280, 223.000], ["M9", 185.280, 227.000], ["M9", 185.280, 231.000], ["M9", 185.280, 269.000], ["M9", 185.280, 273.000], ["M9", 185.280, 277.000], ["M9", 185.280, 281.000], ["M9", 235.280, 19.000], ["M9", 235.280, 23.000], ["M9", 235.280, 27.000], ["M9", 235.280, 31.000], ["M9", 235.280, 69.000], ["M9", 235.280, 73.000], ["M9", 235.280, 77.000], ["M9", 235.280, 81.000], ["M9", 235.280, 119.000], ["M9", 235.280, 123.000], ["M9", 235.280, 127.000], ["M9", 235.280, 131.000], ["M9", 235.280, 169.000], ["M9", 235.280, 173.000], ["M9", 235.280, 177.000], ["M9", 235.280, 181.000], ["M9", 235.280, 219.000], ["M9", 235.280, 223.000], ["M9", 235.280, 227.000], ["M9", 235.280, 231.000], ["M9", 235.280, 269.000], ["M9", 235.280, 273.000], ["M9", 235.280, 277.000], ["M9", 235.280, 281.000], ["M9", 285.280, 19.000], ["M9", 285.280, 23.000], ["M9", 285.280, 27.000], ["M9", 285.280, 31.000], ["M9", 285.280, 69.000], ["M9", 285.280, 73.000], ["M9", 285.280, 77.000], ["M9", 285.280, 81.000], ["M9", 285.280, 119.000], ["M9", 285.280, 123.000], ["M9", 285.280, 127.000], ["M9", 285.280, 131.000], ["M9", 285.280, 169.000], ["M9", 285.280, 173.000], ["M9", 285.280, 177.000], ["M9", 285.280, 181.000], ["M9", 285.280, 219.000], ["M9", 285.280, 223.000], ["M9", 285.280, 227.000], ["M9", 285.280, 231.000], ["M9", 285.280, 269.000], ["M9", 285.280, 273.000], ["M9", 285.280, 277.000], ["M9", 285.280, 281.000], ["M9", 335.280, 19.000], ["M9", 335.280, 23.000], ["M9", 335.280, 27.000], ["M9", 335.280, 31.000], ["M9", 335.280, 69.000], ["M9", 335.280, 73.000], ["M9", 335.280, 77.000], ["M9", 335.280, 81.000], ["M9", 335.280, 119.000], ["M9", 335.280, 123.000], ["M9", 335.280, 127.000], ["M9", 335.280, 131.000], ["M9", 335.280, 169.000], ["M9", 335.280, 173.000], ["M9", 335.280, 177.000], ["M9", 335.280, 181.000], ["M9", 335.280, 219.000], ["M9", 335.280, 223.000], ["M9", 335.280, 227.000], ["M9", 335.280, 231.000], ["M9", 335.280, 269.000], ["M9", 335.280, 273.000], ["M9", 335.280, 277.000], ["M9", 335.280, 281.000], ["M9", 385.280, 19.000], ["M9", 385.280, 23.000], ["M9", 385.280, 27.000], ["M9", 385.280, 31.000], ["M9", 385.280, 69.000], ["M9", 385.280, 73.000], ["M9", 385.280, 77.000], ["M9", 385.280, 81.000], ["M9", 385.280, 119.000], ["M9", 385.280, 123.000], ["M9", 385.280, 127.000], ["M9", 385.280, 131.000], ["M9", 385.280, 169.000], ["M9", 385.280, 173.000], ["M9", 385.280, 177.000], ["M9", 385.280, 181.000], ["M9", 385.280, 219.000], ["M9", 385.280, 223.000], ["M9", 385.280, 227.000], ["M9", 385.280, 231.000], ["M9", 385.280, 269.000], ["M9", 385.280, 273.000], ["M9", 385.280, 277.000], ["M9", 385.280, 281.000], ["M9", 435.280, 19.000], ["M9", 435.280, 23.000], ["M9", 435.280, 27.000], ["M9", 435.280, 31.000], ["M9", 435.280, 69.000], ["M9", 435.280, 73.000], ["M9", 435.280, 77.000], ["M9", 435.280, 81.000], ["M9", 435.280, 119.000], ["M9", 435.280, 123.000], ["M9", 435.280, 127.000], ["M9", 435.280, 131.000], ["M9", 435.280, 169.000], ["M9", 435.280, 173.000], ["M9", 435.280, 177.000], ["M9", 435.280, 181.000], ["M9", 435.280, 219.000], ["M9", 435.280, 223.000], ["M9", 435.280, 227.000], ["M9", 435.280, 231.000], ["M9", 435.280, 269.000], ["M9", 435.280, 273.000], ["M9", 435.280, 277.000], ["M9", 435.280, 281.000], ["M9", 485.280, 19.000], ["M9", 485.280, 23.000], ["M9", 485.280, 27.000], ["M9", 485.280, 31.000], ["M9", 485.280, 69.000], ["M9", 485.280, 73.000], ["M9", 485.280, 77.000], ["M9", 485.280, 81.000], ["M9", 485.280, 119.000], ["M9", 485.280, 123.000], ["M9", 485.280, 127.000], ["M9", 485.280, 131.000], ["M9", 485.280, 169.000], ["M9", 485.280, 173.000], ["M9", 485.280, 177.000], ["M9", 485.280, 181.000], ["M9", 485.280, 219.000], ["M9", 485.280, 223.000], ["M9", 485.280, 227.000], ["M9", 485.280, 231.000], ["M9", 485.280, 269.000], ["M9", 485.280, 273.000], ["M9", 485.280, 277.000], ["M9", 485.280, 281.000], ["M9", 535.280, 19.000], ["M9", 535.280, 23.000], ["M9", 535.280, 27.000], ["M9", 535.280, 31.000], ["M9", 535.280, 69.000], ["M9", 535.280, 73.000], ["M9", 535.280, 77.000], ["M9", 535.280, 81.000], ["M9", 535.280, 119.000], ["M9", 535.280, 123.000], ["M9", 535.280, 127.000], ["M9", 535.280, 131.000], ["M9", 535.280, 169.000], ["M9", 535.280, 173.000], ["M9", 535.280, 177.000], ["M9", 535.280, 181.000], ["M9", 535.280, 219.000], ["M9", 535.280, 223.000], ["M9", 535.280, 227.000], ["M9", 535.280, 231.000], ["M9", 535.280, 269.000], ["M9", 535.280, 273.000], ["M9", 535.280, 277.000], ["M9", 535.280, 281.000]]
sources.VSS = [["M9", 57.080, 44.000], ["M9", 57.080, 48.000], ["M9", 57.080, 52.000], ["M9", 57.080, 56.000], ["M9", 57.080, 94.000], ["M9", 57.080, 98.000], ["M9", 57.080, 102.000], ["M9", 57.080, 106.000], ["M9", 57.080, 144.000], ["M9", 57.080, 148.000], ["M9", 57.080, 152.000], ["M9", 57.080, 156.000], ["M9", 57.080, 194.000], ["M9", 57.080, 198.000], ["M9", 57.080, 202.000], ["M9", 57.080, 206.000], ["M9", 57.080, 244.000], ["M9", 57.080, 248.000], ["M9", 57.080, 252.000], ["M9", 57.080, 256.000], ["M9", 107.080, 44.000], ["M9", 107.080, 48.000], ["M9", 107.080, 52.000], ["M9", 107.080, 56.000], ["M9", 107.080, 94.000], ["M9", 107.080, 98.000], ["M9", 107.080, 102.000], ["M9", 107.080, 106.000], ["M9", 107.080, 144.000], ["M9", 107.080, 148.000], ["M9", 107.080, 152.000], ["M9", 107.080, 156.000], ["M9", 107.080, 194.000], ["M9", 107.080, 198.000], ["M9", 107.080, 202.000], ["M9", 107.080, 206.000], ["M9", 107.080, 244.000], ["M9", 107.080, 248.000], ["M9", 107.080, 252.000], ["M9", 107.080, 256.000], ["M9", 157.080, 44.000], ["M9", 157.080, 48.000], ["M9", 157.080, 52.000], ["M9", 157.080, 56.000], ["M9", 157.080, 94.000], ["M9", 157.080, 98.000], ["M9", 157.080, 102.000], ["M9", 157.080, 106.000], ["M9", 157.080, 144.000], ["M9", 157.080, 148.000], ["M9", 157.080, 152.000], ["M9", 157.080, 156.000], ["M9", 157.080, 194.000], ["M9", 157.080, 198.000], ["M9", 157.080, 202.000], ["M9", 157.080, 206.000], ["M9", 157.080, 244.000], ["M9", 157.080, 248.000], ["M9", 157.080, 252.000], ["M9", 157.080, 256.000], ["M9", 207.080, 44.000], ["M9", 207.080, 48.000], ["M9", 207.080, 52.000], ["M9", 207.080, 56.000], ["M9", 207.080, 94.000], ["M9", 207.080, 98.000], ["M9", 207.080, 102.000], ["M9", 207.080, 106.000], ["M9", 207.080, 144.000], ["M9", 207.080, 148.000], ["M9", 207.080, 152.000], ["M9", 207.080, 156.000], ["M9", 207.080, 194.000], ["M9", 207.080, 198.000], ["M9", 207.080, 202.000], ["M9", 207.080, 206.000], ["M9", 207.080, 244.000], ["M9", 207.080, 248.000], ["M9", 207.080, 252.000], ["M9", 207.080, 256.000], ["M9", 257.080, 44.000], ["M9", 257.080, 48.000], ["M9", 257.080, 52.000], ["M9", 257.080, 56.000], ["M9", 257.080, 94.000], ["M9", 257.080, 98.000], ["M9", 257.080, 102.000], ["M9", 257.080, 106.000], ["M9", 257.080, 144.000], ["M9", 257.080, 148.000], ["M9", 257.080, 152.000], ["M9", 257.080, 156.000], ["M9", 257.080, 194.000], ["M9", 257.080, 198.000], ["M9", 257.080, 202.000], ["M9", 257.080, 206.000], ["M9", 257.080, 244.000], ["M9", 257.080, 248.000], ["M9", 257.080, 252.000], ["M9", 257.080, 256.000], ["M9", 307.080, 44.000], ["M9", 307.080, 48.000], ["M9", 307.080, 52.000], ["M9", 307.080, 56.000], ["M9", 307.080, 94.000], ["M9", 307.080, 98.000], ["M9", 307.080, 102.000], ["M9", 307.080, 106.000], ["M9", 307.080, 144.000], ["M9", 307.080, 148.000], ["M9", 307.080, 152.000], ["M9", 307.080, 156.000], ["M9", 307.080, 194.000], ["M9", 307.080, 198.000], ["M9", 307.080, 202.000], ["M9", 307.080, 206.000], ["M9", 307.080, 244.000], ["M9", 307.080, 248.000], ["M9", 307.080, 252.000], ["M9", 307.080, 256.000], ["M9", 357.080, 44.000], ["M9", 357.080, 48.000], ["M9", 357.080, 52.000], ["M9", 357.080, 56.000], ["M9", 357.080, 94.000], ["M9", 357.080, 98.000], ["M9", 357.080, 102.000], ["M9", 357.080, 106.000], ["M9", 357.080, 144.000], ["M9", 357.080, 148.000], ["M9", 357.080, 152.000], ["M9", 357.080, 156.000], ["M9", 357.080, 194.000], ["M9", 357.080, 198.000], ["M9", 357.080, 202.000], ["M9", 357.080, 206.000], ["M9", 357.080, 244.000], ["M9", 357.080, 248.000], ["M9", 357.080, 252.000], ["M9", 357.080, 256.000], ["M9", 407.080, 44.000], ["M9", 407.080, 48.000], ["M9", 407.080, 52.000], ["M9", 407.080, 56.000], ["M9", 407.080, 94.000], ["M9", 407.080, 98.000], ["M9", 407.080, 102.000], ["M9", 407.080, 106.000], ["M9", 407.080, 144.000], ["M9", 407.080, 148.000], ["M9", 407.080, 152.000], ["M9", 407.080, 156.000], ["M9", 407.080, 194.000], ["M9", 407.080, 198.000], ["M9", 407.080, 202.000], ["M9", 407.080, 206.000], ["M9", 407.080, 244.000], ["M9", 407.080, 248.000], ["M9", 407.080, 252.000], ["M9", 407.080, 256.000], ["M9", 457.080, 44.000], ["M9", 457.080, 48.000], ["M9", 457.080, 52.000], ["M9", 457.080, 56.000], ["M9", 457.080, 94.000], ["M9", 457.080, 98.000], ["M9", 457.080, 102.000], ["M9", 457.080, 106.000], ["M9", 457.080, 144.000], ["M9", 457.080, 148.000], ["M9", 457.080, 152.000], ["M9", 457.080, 156.000], ["M9", 457.080, 194.000], ["M9", 457.080, 198.000], ["M9", 457.080, 202.000], ["M9", 457.080, 206.000], ["M9", 457.080, 244.000], ["M9", 457.080, 248.000], ["M9", 457.080, 252.000], ["M9", 457.080, 256.000], ["M9", 507.080, 44.000], ["M9", 507.080, 48.000], ["M9", 507.080, 52.000], ["M9", 507.080, 56.000], ["M9", 507.080, 94.000], ["M9", 507.080, 98.000], ["M9", 507.080, 102.000], ["M9", 507.080, 106.000], ["M9", 507.080, 144.000], ["M9", 507.080, 148.000], ["M9", 507.080, 152.000], ["M9", 507.080, 156.000], ["M9", 507.080, 194.000], ["M9", 507.080, 198.000], ["M9", 507.080, 202.000], ["M9", 507.080, 206.000], ["M9", 507.080, 244.000], ["M9", 507.080, 248.000], ["M9", 507.080, 252.000], ["M9", 507.080, 256.000], ["M9", 557.080, 44.000], ["M9", 557.080, 48.000], ["M9", 557.080, 52.000], ["M9", 557.080, 56.000], ["M9", 557.080, 94.000], ["M9", 557.080, 98.000], ["M9", 557.080, 102.000], ["M9", 557.080, 106.000], ["M9", 557.080, 144.000], ["M9", 557.080, 148.000], ["M9", 557.080, 152.000], ["M9", 557.080, 156.000], ["M9", 557.080, 194.000], ["M9", 557.080, 198.000], ["M9", 557.080, 202.000], ["M9", 557.080, 206.000], ["M9", 557.080, 244.000], ["M9", 557.080, 248.000], ["M9", 557.080, 252.000], ["M9", 557.080, 256.000]]
