# Bump feed points of wdec, written by flow/pdn.tcl
# 19 columns from x = 18.906 and 9 rows from y = 23.255, 25.0 um apart; VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 20.506, 19.255],
  ["M9", 20.506, 23.255],
  ["M9", 20.506, 27.255],
  ["M9", 20.506, 69.255],
  ["M9", 20.506, 73.255],
  ["M9", 20.506, 77.255],
  ["M9", 20.506, 119.255],
  ["M9", 20.506, 123.255],
  ["M9", 20.506, 127.255],
  ["M9", 20.506, 169.255],
  ["M9", 20.506, 173.255],
  ["M9", 20.506, 177.255],
  ["M9", 20.506, 219.255],
  ["M9", 20.506, 223.255],
  ["M9", 20.506, 227.255],
  ["M9", 45.506, 44.255],
  ["M9", 45.506, 48.255],
  ["M9", 45.506, 52.255],
  ["M9", 45.506, 94.255],
  ["M9", 45.506, 98.255],
  ["M9", 45.506, 102.255],
  ["M9", 45.506, 144.255],
  ["M9", 45.506, 148.255],
  ["M9", 45.506, 152.255],
  ["M9", 45.506, 194.255],
  ["M9", 45.506, 198.255],
  ["M9", 45.506, 202.255],
  ["M9", 70.506, 19.255],
  ["M9", 70.506, 23.255],
  ["M9", 70.506, 27.255],
  ["M9", 70.506, 69.255],
  ["M9", 70.506, 73.255],
  ["M9", 70.506, 77.255],
  ["M9", 70.506, 119.255],
  ["M9", 70.506, 123.255],
  ["M9", 70.506, 127.255],
  ["M9", 70.506, 169.255],
  ["M9", 70.506, 173.255],
  ["M9", 70.506, 177.255],
  ["M9", 70.506, 219.255],
  ["M9", 70.506, 223.255],
  ["M9", 70.506, 227.255],
  ["M9", 95.506, 44.255],
  ["M9", 95.506, 48.255],
  ["M9", 95.506, 52.255],
  ["M9", 95.506, 94.255],
  ["M9", 95.506, 98.255],
  ["M9", 95.506, 102.255],
  ["M9", 95.506, 144.255],
  ["M9", 95.506, 148.255],
  ["M9", 95.506, 152.255],
  ["M9", 95.506, 194.255],
  ["M9", 95.506, 198.255],
  ["M9", 95.506, 202.255],
  ["M9", 120.506, 19.255],
  ["M9", 120.506, 23.255],
  ["M9", 120.506, 27.255],
  ["M9", 120.506, 69.255],
  ["M9", 120.506, 73.255],
  ["M9", 120.506, 77.255],
  ["M9", 120.506, 119.255],
  ["M9", 120.506, 123.255],
  ["M9", 120.506, 127.255],
  ["M9", 120.506, 169.255],
  ["M9", 120.506, 173.255],
  ["M9", 120.506, 177.255],
  ["M9", 120.506, 219.255],
  ["M9", 120.506, 223.255],
  ["M9", 120.506, 227.255],
  ["M9", 145.506, 44.255],
  ["M9", 145.506, 48.255],
  ["M9", 145.506, 52.255],
  ["M9", 145.506, 94.255],
  ["M9", 145.506, 98.255],
  ["M9", 145.506, 102.255],
  ["M9", 145.506, 144.255],
  ["M9", 145.506, 148.255],
  ["M9", 145.506, 152.255],
  ["M9", 145.506, 194.255],
  ["M9", 145.506, 198.255],
  ["M9", 145.506, 202.255],
  ["M9", 170.506, 19.255],
  ["M9", 170.506, 23.255],
  ["M9", 170.506, 27.255],
  ["M9", 170.506, 69.255],
  ["M9", 170.506, 73.255],
  ["M9", 170.506, 77.255],
  ["M9", 170.506, 119.255],
  ["M9", 170.506, 123.255],
  ["M9", 170.506, 127.255],
  ["M9", 170.506, 169.255],
  ["M9", 170.506, 173.255],
  ["M9", 170.506, 177.255],
  ["M9", 170.506, 219.255],
  ["M9", 170.506, 223.255],
  ["M9", 170.506, 227.255],
  ["M9", 195.506, 44.255],
  ["M9", 195.506, 48.255],
  ["M9", 195.506, 52.255],
  ["M9", 195.506, 94.255],
  ["M9", 195.506, 98.255],
  ["M9", 195.506, 102.255],
  ["M9", 195.506, 144.255],
  ["M9", 195.506, 148.255],
  ["M9", 195.506, 152.255],
  ["M9", 195.506, 194.255],
  ["M9", 195.506, 198.255],
  ["M9", 195.506, 202.255],
  ["M9", 220.506, 19.255],
  ["M9", 220.506, 23.255],
  ["M9", 220.506, 27.255],
  ["M9", 220.506, 69.255],
  ["M9", 220.506, 73.255],
  ["M9", 220.506, 77.255],
  ["M9", 220.506, 119.255],
  ["M9", 220.506, 123.255],
  ["M9", 220.506, 127.255],
  ["M9", 220.506, 169.255],
  ["M9", 220.506, 173.255],
  ["M9", 220.506, 177.255],
  ["M9", 220.506, 219.255],
  ["M9", 220.506, 223.255],
  ["M9", 220.506, 227.255],
  ["M9", 245.506, 44.255],
  ["M9", 245.506, 48.255],
  ["M9", 245.506, 52.255],
  ["M9", 245.506, 94.255],
  ["M9", 245.506, 98.255],
  ["M9", 245.506, 102.255],
  ["M9", 245.506, 144.255],
  ["M9", 245.506, 148.255],
  ["M9", 245.506, 152.255],
  ["M9", 245.506, 194.255],
  ["M9", 245.506, 198.255],
  ["M9", 245.506, 202.255],
  ["M9", 270.506, 19.255],
  ["M9", 270.506, 23.255],
  ["M9", 270.506, 27.255],
  ["M9", 270.506, 69.255],
  ["M9", 270.506, 73.255],
  ["M9", 270.506, 77.255],
  ["M9", 270.506, 119.255],
  ["M9", 270.506, 123.255],
  ["M9", 270.506, 127.255],
  ["M9", 270.506, 169.255],
  ["M9", 270.506, 173.255],
  ["M9", 270.506, 177.255],
  ["M9", 270.506, 219.255],
  ["M9", 270.506, 223.255],
  ["M9", 270.506, 227.255],
  ["M9", 295.506, 44.255],
  ["M9", 295.506, 48.255],
  ["M9", 295.506, 52.255],
  ["M9", 295.506, 94.255],
  ["M9", 295.506, 98.255],
  ["M9", 295.506, 102.255],
  ["M9", 295.506, 144.255],
  ["M9", 295.506, 148.255],
  ["M9", 295.506, 152.255],
  ["M9", 295.506, 194.255],
  ["M9", 295.506, 198.255],
  ["M9", 295.506, 202.255],
  ["M9", 320.506, 19.255],
  ["M9", 320.506, 23.255],
  ["M9", 320.506, 27.255],
  ["M9", 320.506, 69.255],
  ["M9", 320.506, 73.255],
  ["M9", 320.506, 77.255],
  ["M9", 320.506, 119.255],
  ["M9", 320.506, 123.255],
  ["M9", 320.506, 127.255],
  ["M9", 320.506, 169.255],
  ["M9", 320.506, 173.255],
  ["M9", 320.506, 177.255],
  ["M9", 320.506, 219.255],
  ["M9", 320.506, 223.255],
  ["M9", 320.506, 227.255],
  ["M9", 345.506, 44.255],
  ["M9", 345.506, 48.255],
  ["M9", 345.506, 52.255],
  ["M9", 345.506, 94.255],
  ["M9", 345.506, 98.255],
  ["M9", 345.506, 102.255],
  ["M9", 345.506, 144.255],
  ["M9", 345.506, 148.255],
  ["M9", 345.506, 152.255],
  ["M9", 345.506, 194.255],
  ["M9", 345.506, 198.255],
  ["M9", 345.506, 202.255],
  ["M9", 370.506, 19.255],
  ["M9", 370.506, 23.255],
  ["M9", 370.506, 27.255],
  ["M9", 370.506, 69.255],
  ["M9", 370.506, 73.255],
  ["M9", 370.506, 77.255],
  ["M9", 370.506, 119.255],
  ["M9", 370.506, 123.255],
  ["M9", 370.506, 127.255],
  ["M9", 370.506, 169.255],
  ["M9", 370.506, 173.255],
  ["M9", 370.506, 177.255],
  ["M9", 370.506, 219.255],
  ["M9", 370.506, 223.255],
  ["M9", 370.506, 227.255],
  ["M9", 395.506, 44.255],
  ["M9", 395.506, 48.255],
  ["M9", 395.506, 52.255],
  ["M9", 395.506, 94.255],
  ["M9", 395.506, 98.255],
  ["M9", 395.506, 102.255],
  ["M9", 395.506, 144.255],
  ["M9", 395.506, 148.255],
  ["M9", 395.506, 152.255],
  ["M9", 395.506, 194.255],
  ["M9", 395.506, 198.255],
  ["M9", 395.506, 202.255],
  ["M9", 420.506, 19.255],
  ["M9", 420.506, 23.255],
  ["M9", 420.506, 27.255],
  ["M9", 420.506, 69.255],
  ["M9", 420.506, 73.255],
  ["M9", 420.506, 77.255],
  ["M9", 420.506, 119.255],
  ["M9", 420.506, 123.255],
  ["M9", 420.506, 127.255],
  ["M9", 420.506, 169.255],
  ["M9", 420.506, 173.255],
  ["M9", 420.506, 177.255],
  ["M9", 420.506, 219.255],
  ["M9", 420.506, 223.255],
  ["M9", 420.506, 227.255],
  ["M9", 445.506, 44.255],
  ["M9", 445.506, 48.255],
  ["M9", 445.506, 52.255],
  ["M9", 445.506, 94.255],
  ["M9", 445.506, 98.255],
  ["M9", 445.506, 102.255],
  ["M9", 445.506, 144.255],
  ["M9", 445.506, 148.255],
  ["M9", 445.506, 152.255],
  ["M9", 445.506, 194.255],
  ["M9", 445.506, 198.255],
  ["M9", 445.506, 202.255],
  ["M9", 470.506, 19.255],
  ["M9", 470.506, 23.255],
  ["M9", 470.506, 27.255],
  ["M9", 470.506, 69.255],
  ["M9", 470.506, 73.255],
  ["M9", 470.506, 77.255],
  ["M9", 470.506, 119.255],
  ["M9", 470.506, 123.255],
  ["M9", 470.506, 127.255],
  ["M9", 470.506, 169.255],
  ["M9", 470.506, 173.255],
  ["M9", 470.506, 177.255],
  ["M9", 470.506, 219.255],
  ["M9", 470.506, 223.255],
  ["M9", 470.506, 227.255],
]
sources.VSS = [
  ["M9", 17.306, 44.255],
  ["M9", 17.306, 48.255],
  ["M9", 17.306, 52.255],
  ["M9", 17.306, 94.255],
  ["M9", 17.306, 98.255],
  ["M9", 17.306, 102.255],
  ["M9", 17.306, 144.255],
  ["M9", 17.306, 148.255],
  ["M9", 17.306, 152.255],
  ["M9", 17.306, 194.255],
  ["M9", 17.306, 198.255],
  ["M9", 17.306, 202.255],
  ["M9", 42.306, 19.255],
  ["M9", 42.306, 23.255],
  ["M9", 42.306, 27.255],
  ["M9", 42.306, 69.255],
  ["M9", 42.306, 73.255],
  ["M9", 42.306, 77.255],
  ["M9", 42.306, 119.255],
  ["M9", 42.306, 123.255],
  ["M9", 42.306, 127.255],
  ["M9", 42.306, 169.255],
  ["M9", 42.306, 173.255],
  ["M9", 42.306, 177.255],
  ["M9", 42.306, 219.255],
  ["M9", 42.306, 223.255],
  ["M9", 42.306, 227.255],
  ["M9", 67.306, 44.255],
  ["M9", 67.306, 48.255],
  ["M9", 67.306, 52.255],
  ["M9", 67.306, 94.255],
  ["M9", 67.306, 98.255],
  ["M9", 67.306, 102.255],
  ["M9", 67.306, 144.255],
  ["M9", 67.306, 148.255],
  ["M9", 67.306, 152.255],
  ["M9", 67.306, 194.255],
  ["M9", 67.306, 198.255],
  ["M9", 67.306, 202.255],
  ["M9", 92.306, 19.255],
  ["M9", 92.306, 23.255],
  ["M9", 92.306, 27.255],
  ["M9", 92.306, 69.255],
  ["M9", 92.306, 73.255],
  ["M9", 92.306, 77.255],
  ["M9", 92.306, 119.255],
  ["M9", 92.306, 123.255],
  ["M9", 92.306, 127.255],
  ["M9", 92.306, 169.255],
  ["M9", 92.306, 173.255],
  ["M9", 92.306, 177.255],
  ["M9", 92.306, 219.255],
  ["M9", 92.306, 223.255],
  ["M9", 92.306, 227.255],
  ["M9", 117.306, 44.255],
  ["M9", 117.306, 48.255],
  ["M9", 117.306, 52.255],
  ["M9", 117.306, 94.255],
  ["M9", 117.306, 98.255],
  ["M9", 117.306, 102.255],
  ["M9", 117.306, 144.255],
  ["M9", 117.306, 148.255],
  ["M9", 117.306, 152.255],
  ["M9", 117.306, 194.255],
  ["M9", 117.306, 198.255],
  ["M9", 117.306, 202.255],
  ["M9", 142.306, 19.255],
  ["M9", 142.306, 23.255],
  ["M9", 142.306, 27.255],
  ["M9", 142.306, 69.255],
  ["M9", 142.306, 73.255],
  ["M9", 142.306, 77.255],
  ["M9", 142.306, 119.255],
  ["M9", 142.306, 123.255],
  ["M9", 142.306, 127.255],
  ["M9", 142.306, 169.255],
  ["M9", 142.306, 173.255],
  ["M9", 142.306, 177.255],
  ["M9", 142.306, 219.255],
  ["M9", 142.306, 223.255],
  ["M9", 142.306, 227.255],
  ["M9", 167.306, 44.255],
  ["M9", 167.306, 48.255],
  ["M9", 167.306, 52.255],
  ["M9", 167.306, 94.255],
  ["M9", 167.306, 98.255],
  ["M9", 167.306, 102.255],
  ["M9", 167.306, 144.255],
  ["M9", 167.306, 148.255],
  ["M9", 167.306, 152.255],
  ["M9", 167.306, 194.255],
  ["M9", 167.306, 198.255],
  ["M9", 167.306, 202.255],
  ["M9", 192.306, 19.255],
  ["M9", 192.306, 23.255],
  ["M9", 192.306, 27.255],
  ["M9", 192.306, 69.255],
  ["M9", 192.306, 73.255],
  ["M9", 192.306, 77.255],
  ["M9", 192.306, 119.255],
  ["M9", 192.306, 123.255],
  ["M9", 192.306, 127.255],
  ["M9", 192.306, 169.255],
  ["M9", 192.306, 173.255],
  ["M9", 192.306, 177.255],
  ["M9", 192.306, 219.255],
  ["M9", 192.306, 223.255],
  ["M9", 192.306, 227.255],
  ["M9", 217.306, 44.255],
  ["M9", 217.306, 48.255],
  ["M9", 217.306, 52.255],
  ["M9", 217.306, 94.255],
  ["M9", 217.306, 98.255],
  ["M9", 217.306, 102.255],
  ["M9", 217.306, 144.255],
  ["M9", 217.306, 148.255],
  ["M9", 217.306, 152.255],
  ["M9", 217.306, 194.255],
  ["M9", 217.306, 198.255],
  ["M9", 217.306, 202.255],
  ["M9", 242.306, 19.255],
  ["M9", 242.306, 23.255],
  ["M9", 242.306, 27.255],
  ["M9", 242.306, 69.255],
  ["M9", 242.306, 73.255],
  ["M9", 242.306, 77.255],
  ["M9", 242.306, 119.255],
  ["M9", 242.306, 123.255],
  ["M9", 242.306, 127.255],
  ["M9", 242.306, 169.255],
  ["M9", 242.306, 173.255],
  ["M9", 242.306, 177.255],
  ["M9", 242.306, 219.255],
  ["M9", 242.306, 223.255],
  ["M9", 242.306, 227.255],
  ["M9", 267.306, 44.255],
  ["M9", 267.306, 48.255],
  ["M9", 267.306, 52.255],
  ["M9", 267.306, 94.255],
  ["M9", 267.306, 98.255],
  ["M9", 267.306, 102.255],
  ["M9", 267.306, 144.255],
  ["M9", 267.306, 148.255],
  ["M9", 267.306, 152.255],
  ["M9", 267.306, 194.255],
  ["M9", 267.306, 198.255],
  ["M9", 267.306, 202.255],
  ["M9", 292.306, 19.255],
  ["M9", 292.306, 23.255],
  ["M9", 292.306, 27.255],
  ["M9", 292.306, 69.255],
  ["M9", 292.306, 73.255],
  ["M9", 292.306, 77.255],
  ["M9", 292.306, 119.255],
  ["M9", 292.306, 123.255],
  ["M9", 292.306, 127.255],
  ["M9", 292.306, 169.255],
  ["M9", 292.306, 173.255],
  ["M9", 292.306, 177.255],
  ["M9", 292.306, 219.255],
  ["M9", 292.306, 223.255],
  ["M9", 292.306, 227.255],
  ["M9", 317.306, 44.255],
  ["M9", 317.306, 48.255],
  ["M9", 317.306, 52.255],
  ["M9", 317.306, 94.255],
  ["M9", 317.306, 98.255],
  ["M9", 317.306, 102.255],
  ["M9", 317.306, 144.255],
  ["M9", 317.306, 148.255],
  ["M9", 317.306, 152.255],
  ["M9", 317.306, 194.255],
  ["M9", 317.306, 198.255],
  ["M9", 317.306, 202.255],
  ["M9", 342.306, 19.255],
  ["M9", 342.306, 23.255],
  ["M9", 342.306, 27.255],
  ["M9", 342.306, 69.255],
  ["M9", 342.306, 73.255],
  ["M9", 342.306, 77.255],
  ["M9", 342.306, 119.255],
  ["M9", 342.306, 123.255],
  ["M9", 342.306, 127.255],
  ["M9", 342.306, 169.255],
  ["M9", 342.306, 173.255],
  ["M9", 342.306, 177.255],
  ["M9", 342.306, 219.255],
  ["M9", 342.306, 223.255],
  ["M9", 342.306, 227.255],
  ["M9", 367.306, 44.255],
  ["M9", 367.306, 48.255],
  ["M9", 367.306, 52.255],
  ["M9", 367.306, 94.255],
  ["M9", 367.306, 98.255],
  ["M9", 367.306, 102.255],
  ["M9", 367.306, 144.255],
  ["M9", 367.306, 148.255],
  ["M9", 367.306, 152.255],
  ["M9", 367.306, 194.255],
  ["M9", 367.306, 198.255],
  ["M9", 367.306, 202.255],
  ["M9", 392.306, 19.255],
  ["M9", 392.306, 23.255],
  ["M9", 392.306, 27.255],
  ["M9", 392.306, 69.255],
  ["M9", 392.306, 73.255],
  ["M9", 392.306, 77.255],
  ["M9", 392.306, 119.255],
  ["M9", 392.306, 123.255],
  ["M9", 392.306, 127.255],
  ["M9", 392.306, 169.255],
  ["M9", 392.306, 173.255],
  ["M9", 392.306, 177.255],
  ["M9", 392.306, 219.255],
  ["M9", 392.306, 223.255],
  ["M9", 392.306, 227.255],
  ["M9", 417.306, 44.255],
  ["M9", 417.306, 48.255],
  ["M9", 417.306, 52.255],
  ["M9", 417.306, 94.255],
  ["M9", 417.306, 98.255],
  ["M9", 417.306, 102.255],
  ["M9", 417.306, 144.255],
  ["M9", 417.306, 148.255],
  ["M9", 417.306, 152.255],
  ["M9", 417.306, 194.255],
  ["M9", 417.306, 198.255],
  ["M9", 417.306, 202.255],
  ["M9", 442.306, 19.255],
  ["M9", 442.306, 23.255],
  ["M9", 442.306, 27.255],
  ["M9", 442.306, 69.255],
  ["M9", 442.306, 73.255],
  ["M9", 442.306, 77.255],
  ["M9", 442.306, 119.255],
  ["M9", 442.306, 123.255],
  ["M9", 442.306, 127.255],
  ["M9", 442.306, 169.255],
  ["M9", 442.306, 173.255],
  ["M9", 442.306, 177.255],
  ["M9", 442.306, 219.255],
  ["M9", 442.306, 223.255],
  ["M9", 442.306, 227.255],
  ["M9", 467.306, 44.255],
  ["M9", 467.306, 48.255],
  ["M9", 467.306, 52.255],
  ["M9", 467.306, 94.255],
  ["M9", 467.306, 98.255],
  ["M9", 467.306, 102.255],
  ["M9", 467.306, 144.255],
  ["M9", 467.306, 148.255],
  ["M9", 467.306, 152.255],
  ["M9", 467.306, 194.255],
  ["M9", 467.306, 198.255],
  ["M9", 467.306, 202.255],
]
