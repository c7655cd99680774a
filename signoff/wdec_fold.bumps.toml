# Bump feed points of wdec_fold, written by flow/pdn.tcl
# 12 columns from x = 19.385 and 14 rows from y = 19.750, 25.0 um apart; VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 20.985, 15.750],
  ["M9", 20.985, 19.750],
  ["M9", 20.985, 23.750],
  ["M9", 20.985, 65.750],
  ["M9", 20.985, 69.750],
  ["M9", 20.985, 73.750],
  ["M9", 20.985, 115.750],
  ["M9", 20.985, 119.750],
  ["M9", 20.985, 123.750],
  ["M9", 20.985, 165.750],
  ["M9", 20.985, 169.750],
  ["M9", 20.985, 173.750],
  ["M9", 20.985, 215.750],
  ["M9", 20.985, 219.750],
  ["M9", 20.985, 223.750],
  ["M9", 20.985, 265.750],
  ["M9", 20.985, 269.750],
  ["M9", 20.985, 273.750],
  ["M9", 20.985, 315.750],
  ["M9", 20.985, 319.750],
  ["M9", 20.985, 323.750],
  ["M9", 45.985, 40.750],
  ["M9", 45.985, 44.750],
  ["M9", 45.985, 48.750],
  ["M9", 45.985, 90.750],
  ["M9", 45.985, 94.750],
  ["M9", 45.985, 98.750],
  ["M9", 45.985, 140.750],
  ["M9", 45.985, 144.750],
  ["M9", 45.985, 148.750],
  ["M9", 45.985, 190.750],
  ["M9", 45.985, 194.750],
  ["M9", 45.985, 198.750],
  ["M9", 45.985, 240.750],
  ["M9", 45.985, 244.750],
  ["M9", 45.985, 248.750],
  ["M9", 45.985, 290.750],
  ["M9", 45.985, 294.750],
  ["M9", 45.985, 298.750],
  ["M9", 45.985, 340.750],
  ["M9", 45.985, 344.750],
  ["M9", 45.985, 348.750],
  ["M9", 70.985, 15.750],
  ["M9", 70.985, 19.750],
  ["M9", 70.985, 23.750],
  ["M9", 70.985, 65.750],
  ["M9", 70.985, 69.750],
  ["M9", 70.985, 73.750],
  ["M9", 70.985, 115.750],
  ["M9", 70.985, 119.750],
  ["M9", 70.985, 123.750],
  ["M9", 70.985, 165.750],
  ["M9", 70.985, 169.750],
  ["M9", 70.985, 173.750],
  ["M9", 70.985, 215.750],
  ["M9", 70.985, 219.750],
  ["M9", 70.985, 223.750],
  ["M9", 70.985, 265.750],
  ["M9", 70.985, 269.750],
  ["M9", 70.985, 273.750],
  ["M9", 70.985, 315.750],
  ["M9", 70.985, 319.750],
  ["M9", 70.985, 323.750],
  ["M9", 95.985, 40.750],
  ["M9", 95.985, 44.750],
  ["M9", 95.985, 48.750],
  ["M9", 95.985, 90.750],
  ["M9", 95.985, 94.750],
  ["M9", 95.985, 98.750],
  ["M9", 95.985, 140.750],
  ["M9", 95.985, 144.750],
  ["M9", 95.985, 148.750],
  ["M9", 95.985, 190.750],
  ["M9", 95.985, 194.750],
  ["M9", 95.985, 198.750],
  ["M9", 95.985, 240.750],
  ["M9", 95.985, 244.750],
  ["M9", 95.985, 248.750],
  ["M9", 95.985, 290.750],
  ["M9", 95.985, 294.750],
  ["M9", 95.985, 298.750],
  ["M9", 95.985, 340.750],
  ["M9", 95.985, 344.750],
  ["M9", 95.985, 348.750],
  ["M9", 120.985, 15.750],
  ["M9", 120.985, 19.750],
  ["M9", 120.985, 23.750],
  ["M9", 120.985, 65.750],
  ["M9", 120.985, 69.750],
  ["M9", 120.985, 73.750],
  ["M9", 120.985, 115.750],
  ["M9", 120.985, 119.750],
  ["M9", 120.985, 123.750],
  ["M9", 120.985, 165.750],
  ["M9", 120.985, 169.750],
  ["M9", 120.985, 173.750],
  ["M9", 120.985, 215.750],
  ["M9", 120.985, 219.750],
  ["M9", 120.985, 223.750],
  ["M9", 120.985, 265.750],
  ["M9", 120.985, 269.750],
  ["M9", 120.985, 273.750],
  ["M9", 120.985, 315.750],
  ["M9", 120.985, 319.750],
  ["M9", 120.985, 323.750],
  ["M9", 145.985, 40.750],
  ["M9", 145.985, 44.750],
  ["M9", 145.985, 48.750],
  ["M9", 145.985, 90.750],
  ["M9", 145.985, 94.750],
  ["M9", 145.985, 98.750],
  ["M9", 145.985, 140.750],
  ["M9", 145.985, 144.750],
  ["M9", 145.985, 148.750],
  ["M9", 145.985, 190.750],
  ["M9", 145.985, 194.750],
  ["M9", 145.985, 198.750],
  ["M9", 145.985, 240.750],
  ["M9", 145.985, 244.750],
  ["M9", 145.985, 248.750],
  ["M9", 145.985, 290.750],
  ["M9", 145.985, 294.750],
  ["M9", 145.985, 298.750],
  ["M9", 145.985, 340.750],
  ["M9", 145.985, 344.750],
  ["M9", 145.985, 348.750],
  ["M9", 170.985, 15.750],
  ["M9", 170.985, 19.750],
  ["M9", 170.985, 23.750],
  ["M9", 170.985, 65.750],
  ["M9", 170.985, 69.750],
  ["M9", 170.985, 73.750],
  ["M9", 170.985, 115.750],
  ["M9", 170.985, 119.750],
  ["M9", 170.985, 123.750],
  ["M9", 170.985, 165.750],
  ["M9", 170.985, 169.750],
  ["M9", 170.985, 173.750],
  ["M9", 170.985, 215.750],
  ["M9", 170.985, 219.750],
  ["M9", 170.985, 223.750],
  ["M9", 170.985, 265.750],
  ["M9", 170.985, 269.750],
  ["M9", 170.985, 273.750],
  ["M9", 170.985, 315.750],
  ["M9", 170.985, 319.750],
  ["M9", 170.985, 323.750],
  ["M9", 195.985, 40.750],
  ["M9", 195.985, 44.750],
  ["M9", 195.985, 48.750],
  ["M9", 195.985, 90.750],
  ["M9", 195.985, 94.750],
  ["M9", 195.985, 98.750],
  ["M9", 195.985, 140.750],
  ["M9", 195.985, 144.750],
  ["M9", 195.985, 148.750],
  ["M9", 195.985, 190.750],
  ["M9", 195.985, 194.750],
  ["M9", 195.985, 198.750],
  ["M9", 195.985, 240.750],
  ["M9", 195.985, 244.750],
  ["M9", 195.985, 248.750],
  ["M9", 195.985, 290.750],
  ["M9", 195.985, 294.750],
  ["M9", 195.985, 298.750],
  ["M9", 195.985, 340.750],
  ["M9", 195.985, 344.750],
  ["M9", 195.985, 348.750],
  ["M9", 220.985, 15.750],
  ["M9", 220.985, 19.750],
  ["M9", 220.985, 23.750],
  ["M9", 220.985, 65.750],
  ["M9", 220.985, 69.750],
  ["M9", 220.985, 73.750],
  ["M9", 220.985, 115.750],
  ["M9", 220.985, 119.750],
  ["M9", 220.985, 123.750],
  ["M9", 220.985, 165.750],
  ["M9", 220.985, 169.750],
  ["M9", 220.985, 173.750],
  ["M9", 220.985, 215.750],
  ["M9", 220.985, 219.750],
  ["M9", 220.985, 223.750],
  ["M9", 220.985, 265.750],
  ["M9", 220.985, 269.750],
  ["M9", 220.985, 273.750],
  ["M9", 220.985, 315.750],
  ["M9", 220.985, 319.750],
  ["M9", 220.985, 323.750],
  ["M9", 245.985, 40.750],
  ["M9", 245.985, 44.750],
  ["M9", 245.985, 48.750],
  ["M9", 245.985, 90.750],
  ["M9", 245.985, 94.750],
  ["M9", 245.985, 98.750],
  ["M9", 245.985, 140.750],
  ["M9", 245.985, 144.750],
  ["M9", 245.985, 148.750],
  ["M9", 245.985, 190.750],
  ["M9", 245.985, 194.750],
  ["M9", 245.985, 198.750],
  ["M9", 245.985, 240.750],
  ["M9", 245.985, 244.750],
  ["M9", 245.985, 248.750],
  ["M9", 245.985, 290.750],
  ["M9", 245.985, 294.750],
  ["M9", 245.985, 298.750],
  ["M9", 245.985, 340.750],
  ["M9", 245.985, 344.750],
  ["M9", 245.985, 348.750],
  ["M9", 270.985, 15.750],
  ["M9", 270.985, 19.750],
  ["M9", 270.985, 23.750],
  ["M9", 270.985, 65.750],
  ["M9", 270.985, 69.750],
  ["M9", 270.985, 73.750],
  ["M9", 270.985, 115.750],
  ["M9", 270.985, 119.750],
  ["M9", 270.985, 123.750],
  ["M9", 270.985, 165.750],
  ["M9", 270.985, 169.750],
  ["M9", 270.985, 173.750],
  ["M9", 270.985, 215.750],
  ["M9", 270.985, 219.750],
  ["M9", 270.985, 223.750],
  ["M9", 270.985, 265.750],
  ["M9", 270.985, 269.750],
  ["M9", 270.985, 273.750],
  ["M9", 270.985, 315.750],
  ["M9", 270.985, 319.750],
  ["M9", 270.985, 323.750],
  ["M9", 295.985, 40.750],
  ["M9", 295.985, 44.750],
  ["M9", 295.985, 48.750],
  ["M9", 295.985, 90.750],
  ["M9", 295.985, 94.750],
  ["M9", 295.985, 98.750],
  ["M9", 295.985, 140.750],
  ["M9", 295.985, 144.750],
  ["M9", 295.985, 148.750],
  ["M9", 295.985, 190.750],
  ["M9", 295.985, 194.750],
  ["M9", 295.985, 198.750],
  ["M9", 295.985, 240.750],
  ["M9", 295.985, 244.750],
  ["M9", 295.985, 248.750],
  ["M9", 295.985, 290.750],
  ["M9", 295.985, 294.750],
  ["M9", 295.985, 298.750],
  ["M9", 295.985, 340.750],
  ["M9", 295.985, 344.750],
  ["M9", 295.985, 348.750],
]
sources.VSS = [
  ["M9", 17.785, 40.750],
  ["M9", 17.785, 44.750],
  ["M9", 17.785, 48.750],
  ["M9", 17.785, 90.750],
  ["M9", 17.785, 94.750],
  ["M9", 17.785, 98.750],
  ["M9", 17.785, 140.750],
  ["M9", 17.785, 144.750],
  ["M9", 17.785, 148.750],
  ["M9", 17.785, 190.750],
  ["M9", 17.785, 194.750],
  ["M9", 17.785, 198.750],
  ["M9", 17.785, 240.750],
  ["M9", 17.785, 244.750],
  ["M9", 17.785, 248.750],
  ["M9", 17.785, 290.750],
  ["M9", 17.785, 294.750],
  ["M9", 17.785, 298.750],
  ["M9", 17.785, 340.750],
  ["M9", 17.785, 344.750],
  ["M9", 17.785, 348.750],
  ["M9", 42.785, 15.750],
  ["M9", 42.785, 19.750],
  ["M9", 42.785, 23.750],
  ["M9", 42.785, 65.750],
  ["M9", 42.785, 69.750],
  ["M9", 42.785, 73.750],
  ["M9", 42.785, 115.750],
  ["M9", 42.785, 119.750],
  ["M9", 42.785, 123.750],
  ["M9", 42.785, 165.750],
  ["M9", 42.785, 169.750],
  ["M9", 42.785, 173.750],
  ["M9", 42.785, 215.750],
  ["M9", 42.785, 219.750],
  ["M9", 42.785, 223.750],
  ["M9", 42.785, 265.750],
  ["M9", 42.785, 269.750],
  ["M9", 42.785, 273.750],
  ["M9", 42.785, 315.750],
  ["M9", 42.785, 319.750],
  ["M9", 42.785, 323.750],
  ["M9", 67.785, 40.750],
  ["M9", 67.785, 44.750],
  ["M9", 67.785, 48.750],
  ["M9", 67.785, 90.750],
  ["M9", 67.785, 94.750],
  ["M9", 67.785, 98.750],
  ["M9", 67.785, 140.750],
  ["M9", 67.785, 144.750],
  ["M9", 67.785, 148.750],
  ["M9", 67.785, 190.750],
  ["M9", 67.785, 194.750],
  ["M9", 67.785, 198.750],
  ["M9", 67.785, 240.750],
  ["M9", 67.785, 244.750],
  ["M9", 67.785, 248.750],
  ["M9", 67.785, 290.750],
  ["M9", 67.785, 294.750],
  ["M9", 67.785, 298.750],
  ["M9", 67.785, 340.750],
  ["M9", 67.785, 344.750],
  ["M9", 67.785, 348.750],
  ["M9", 92.785, 15.750],
  ["M9", 92.785, 19.750],
  ["M9", 92.785, 23.750],
  ["M9", 92.785, 65.750],
  ["M9", 92.785, 69.750],
  ["M9", 92.785, 73.750],
  ["M9", 92.785, 115.750],
  ["M9", 92.785, 119.750],
  ["M9", 92.785, 123.750],
  ["M9", 92.785, 165.750],
  ["M9", 92.785, 169.750],
  ["M9", 92.785, 173.750],
  ["M9", 92.785, 215.750],
  ["M9", 92.785, 219.750],
  ["M9", 92.785, 223.750],
  ["M9", 92.785, 265.750],
  ["M9", 92.785, 269.750],
  ["M9", 92.785, 273.750],
  ["M9", 92.785, 315.750],
  ["M9", 92.785, 319.750],
  ["M9", 92.785, 323.750],
  ["M9", 117.785, 40.750],
  ["M9", 117.785, 44.750],
  ["M9", 117.785, 48.750],
  ["M9", 117.785, 90.750],
  ["M9", 117.785, 94.750],
  ["M9", 117.785, 98.750],
  ["M9", 117.785, 140.750],
  ["M9", 117.785, 144.750],
  ["M9", 117.785, 148.750],
  ["M9", 117.785, 190.750],
  ["M9", 117.785, 194.750],
  ["M9", 117.785, 198.750],
  ["M9", 117.785, 240.750],
  ["M9", 117.785, 244.750],
  ["M9", 117.785, 248.750],
  ["M9", 117.785, 290.750],
  ["M9", 117.785, 294.750],
  ["M9", 117.785, 298.750],
  ["M9", 117.785, 340.750],
  ["M9", 117.785, 344.750],
  ["M9", 117.785, 348.750],
  ["M9", 142.785, 15.750],
  ["M9", 142.785, 19.750],
  ["M9", 142.785, 23.750],
  ["M9", 142.785, 65.750],
  ["M9", 142.785, 69.750],
  ["M9", 142.785, 73.750],
  ["M9", 142.785, 115.750],
  ["M9", 142.785, 119.750],
  ["M9", 142.785, 123.750],
  ["M9", 142.785, 165.750],
  ["M9", 142.785, 169.750],
  ["M9", 142.785, 173.750],
  ["M9", 142.785, 215.750],
  ["M9", 142.785, 219.750],
  ["M9", 142.785, 223.750],
  ["M9", 142.785, 265.750],
  ["M9", 142.785, 269.750],
  ["M9", 142.785, 273.750],
  ["M9", 142.785, 315.750],
  ["M9", 142.785, 319.750],
  ["M9", 142.785, 323.750],
  ["M9", 167.785, 40.750],
  ["M9", 167.785, 44.750],
  ["M9", 167.785, 48.750],
  ["M9", 167.785, 90.750],
  ["M9", 167.785, 94.750],
  ["M9", 167.785, 98.750],
  ["M9", 167.785, 140.750],
  ["M9", 167.785, 144.750],
  ["M9", 167.785, 148.750],
  ["M9", 167.785, 190.750],
  ["M9", 167.785, 194.750],
  ["M9", 167.785, 198.750],
  ["M9", 167.785, 240.750],
  ["M9", 167.785, 244.750],
  ["M9", 167.785, 248.750],
  ["M9", 167.785, 290.750],
  ["M9", 167.785, 294.750],
  ["M9", 167.785, 298.750],
  ["M9", 167.785, 340.750],
  ["M9", 167.785, 344.750],
  ["M9", 167.785, 348.750],
  ["M9", 192.785, 15.750],
  ["M9", 192.785, 19.750],
  ["M9", 192.785, 23.750],
  ["M9", 192.785, 65.750],
  ["M9", 192.785, 69.750],
  ["M9", 192.785, 73.750],
  ["M9", 192.785, 115.750],
  ["M9", 192.785, 119.750],
  ["M9", 192.785, 123.750],
  ["M9", 192.785, 165.750],
  ["M9", 192.785, 169.750],
  ["M9", 192.785, 173.750],
  ["M9", 192.785, 215.750],
  ["M9", 192.785, 219.750],
  ["M9", 192.785, 223.750],
  ["M9", 192.785, 265.750],
  ["M9", 192.785, 269.750],
  ["M9", 192.785, 273.750],
  ["M9", 192.785, 315.750],
  ["M9", 192.785, 319.750],
  ["M9", 192.785, 323.750],
  ["M9", 217.785, 40.750],
  ["M9", 217.785, 44.750],
  ["M9", 217.785, 48.750],
  ["M9", 217.785, 90.750],
  ["M9", 217.785, 94.750],
  ["M9", 217.785, 98.750],
  ["M9", 217.785, 140.750],
  ["M9", 217.785, 144.750],
  ["M9", 217.785, 148.750],
  ["M9", 217.785, 190.750],
  ["M9", 217.785, 194.750],
  ["M9", 217.785, 198.750],
  ["M9", 217.785, 240.750],
  ["M9", 217.785, 244.750],
  ["M9", 217.785, 248.750],
  ["M9", 217.785, 290.750],
  ["M9", 217.785, 294.750],
  ["M9", 217.785, 298.750],
  ["M9", 217.785, 340.750],
  ["M9", 217.785, 344.750],
  ["M9", 217.785, 348.750],
  ["M9", 242.785, 15.750],
  ["M9", 242.785, 19.750],
  ["M9", 242.785, 23.750],
  ["M9", 242.785, 65.750],
  ["M9", 242.785, 69.750],
  ["M9", 242.785, 73.750],
  ["M9", 242.785, 115.750],
  ["M9", 242.785, 119.750],
  ["M9", 242.785, 123.750],
  ["M9", 242.785, 165.750],
  ["M9", 242.785, 169.750],
  ["M9", 242.785, 173.750],
  ["M9", 242.785, 215.750],
  ["M9", 242.785, 219.750],
  ["M9", 242.785, 223.750],
  ["M9", 242.785, 265.750],
  ["M9", 242.785, 269.750],
  ["M9", 242.785, 273.750],
  ["M9", 242.785, 315.750],
  ["M9", 242.785, 319.750],
  ["M9", 242.785, 323.750],
  ["M9", 267.785, 40.750],
  ["M9", 267.785, 44.750],
  ["M9", 267.785, 48.750],
  ["M9", 267.785, 90.750],
  ["M9", 267.785, 94.750],
  ["M9", 267.785, 98.750],
  ["M9", 267.785, 140.750],
  ["M9", 267.785, 144.750],
  ["M9", 267.785, 148.750],
  ["M9", 267.785, 190.750],
  ["M9", 267.785, 194.750],
  ["M9", 267.785, 198.750],
  ["M9", 267.785, 240.750],
  ["M9", 267.785, 244.750],
  ["M9", 267.785, 248.750],
  ["M9", 267.785, 290.750],
  ["M9", 267.785, 294.750],
  ["M9", 267.785, 298.750],
  ["M9", 267.785, 340.750],
  ["M9", 267.785, 344.750],
  ["M9", 267.785, 348.750],
  ["M9", 292.785, 15.750],
  ["M9", 292.785, 19.750],
  ["M9", 292.785, 23.750],
  ["M9", 292.785, 65.750],
  ["M9", 292.785, 69.750],
  ["M9", 292.785, 73.750],
  ["M9", 292.785, 115.750],
  ["M9", 292.785, 119.750],
  ["M9", 292.785, 123.750],
  ["M9", 292.785, 165.750],
  ["M9", 292.785, 169.750],
  ["M9", 292.785, 173.750],
  ["M9", 292.785, 215.750],
  ["M9", 292.785, 219.750],
  ["M9", 292.785, 223.750],
  ["M9", 292.785, 265.750],
  ["M9", 292.785, 269.750],
  ["M9", 292.785, 273.750],
  ["M9", 292.785, 315.750],
  ["M9", 292.785, 319.750],
  ["M9", 292.785, 323.750],
]
