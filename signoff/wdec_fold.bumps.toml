# Bump feed points of wdec_fold, written by flow/pdn.tcl
# 12 columns from x = 19.385 and 14 rows from y = 17.725, 25.0 um apart; VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 20.985, 13.725],
  ["M9", 20.985, 17.725],
  ["M9", 20.985, 21.725],
  ["M9", 20.985, 63.725],
  ["M9", 20.985, 67.725],
  ["M9", 20.985, 71.725],
  ["M9", 20.985, 113.725],
  ["M9", 20.985, 117.725],
  ["M9", 20.985, 121.725],
  ["M9", 20.985, 163.725],
  ["M9", 20.985, 167.725],
  ["M9", 20.985, 171.725],
  ["M9", 20.985, 213.725],
  ["M9", 20.985, 217.725],
  ["M9", 20.985, 221.725],
  ["M9", 20.985, 263.725],
  ["M9", 20.985, 267.725],
  ["M9", 20.985, 271.725],
  ["M9", 20.985, 313.725],
  ["M9", 20.985, 317.725],
  ["M9", 20.985, 321.725],
  ["M9", 45.985, 38.725],
  ["M9", 45.985, 42.725],
  ["M9", 45.985, 46.725],
  ["M9", 45.985, 88.725],
  ["M9", 45.985, 92.725],
  ["M9", 45.985, 96.725],
  ["M9", 45.985, 138.725],
  ["M9", 45.985, 142.725],
  ["M9", 45.985, 146.725],
  ["M9", 45.985, 188.725],
  ["M9", 45.985, 192.725],
  ["M9", 45.985, 196.725],
  ["M9", 45.985, 238.725],
  ["M9", 45.985, 242.725],
  ["M9", 45.985, 246.725],
  ["M9", 45.985, 288.725],
  ["M9", 45.985, 292.725],
  ["M9", 45.985, 296.725],
  ["M9", 45.985, 338.725],
  ["M9", 45.985, 342.725],
  ["M9", 45.985, 346.725],
  ["M9", 70.985, 13.725],
  ["M9", 70.985, 17.725],
  ["M9", 70.985, 21.725],
  ["M9", 70.985, 63.725],
  ["M9", 70.985, 67.725],
  ["M9", 70.985, 71.725],
  ["M9", 70.985, 113.725],
  ["M9", 70.985, 117.725],
  ["M9", 70.985, 121.725],
  ["M9", 70.985, 163.725],
  ["M9", 70.985, 167.725],
  ["M9", 70.985, 171.725],
  ["M9", 70.985, 213.725],
  ["M9", 70.985, 217.725],
  ["M9", 70.985, 221.725],
  ["M9", 70.985, 263.725],
  ["M9", 70.985, 267.725],
  ["M9", 70.985, 271.725],
  ["M9", 70.985, 313.725],
  ["M9", 70.985, 317.725],
  ["M9", 70.985, 321.725],
  ["M9", 95.985, 38.725],
  ["M9", 95.985, 42.725],
  ["M9", 95.985, 46.725],
  ["M9", 95.985, 88.725],
  ["M9", 95.985, 92.725],
  ["M9", 95.985, 96.725],
  ["M9", 95.985, 138.725],
  ["M9", 95.985, 142.725],
  ["M9", 95.985, 146.725],
  ["M9", 95.985, 188.725],
  ["M9", 95.985, 192.725],
  ["M9", 95.985, 196.725],
  ["M9", 95.985, 238.725],
  ["M9", 95.985, 242.725],
  ["M9", 95.985, 246.725],
  ["M9", 95.985, 288.725],
  ["M9", 95.985, 292.725],
  ["M9", 95.985, 296.725],
  ["M9", 95.985, 338.725],
  ["M9", 95.985, 342.725],
  ["M9", 95.985, 346.725],
  ["M9", 120.985, 13.725],
  ["M9", 120.985, 17.725],
  ["M9", 120.985, 21.725],
  ["M9", 120.985, 63.725],
  ["M9", 120.985, 67.725],
  ["M9", 120.985, 71.725],
  ["M9", 120.985, 113.725],
  ["M9", 120.985, 117.725],
  ["M9", 120.985, 121.725],
  ["M9", 120.985, 163.725],
  ["M9", 120.985, 167.725],
  ["M9", 120.985, 171.725],
  ["M9", 120.985, 213.725],
  ["M9", 120.985, 217.725],
  ["M9", 120.985, 221.725],
  ["M9", 120.985, 263.725],
  ["M9", 120.985, 267.725],
  ["M9", 120.985, 271.725],
  ["M9", 120.985, 313.725],
  ["M9", 120.985, 317.725],
  ["M9", 120.985, 321.725],
  ["M9", 145.985, 38.725],
  ["M9", 145.985, 42.725],
  ["M9", 145.985, 46.725],
  ["M9", 145.985, 88.725],
  ["M9", 145.985, 92.725],
  ["M9", 145.985, 96.725],
  ["M9", 145.985, 138.725],
  ["M9", 145.985, 142.725],
  ["M9", 145.985, 146.725],
  ["M9", 145.985, 188.725],
  ["M9", 145.985, 192.725],
  ["M9", 145.985, 196.725],
  ["M9", 145.985, 238.725],
  ["M9", 145.985, 242.725],
  ["M9", 145.985, 246.725],
  ["M9", 145.985, 288.725],
  ["M9", 145.985, 292.725],
  ["M9", 145.985, 296.725],
  ["M9", 145.985, 338.725],
  ["M9", 145.985, 342.725],
  ["M9", 145.985, 346.725],
  ["M9", 170.985, 13.725],
  ["M9", 170.985, 17.725],
  ["M9", 170.985, 21.725],
  ["M9", 170.985, 63.725],
  ["M9", 170.985, 67.725],
  ["M9", 170.985, 71.725],
  ["M9", 170.985, 113.725],
  ["M9", 170.985, 117.725],
  ["M9", 170.985, 121.725],
  ["M9", 170.985, 163.725],
  ["M9", 170.985, 167.725],
  ["M9", 170.985, 171.725],
  ["M9", 170.985, 213.725],
  ["M9", 170.985, 217.725],
  ["M9", 170.985, 221.725],
  ["M9", 170.985, 263.725],
  ["M9", 170.985, 267.725],
  ["M9", 170.985, 271.725],
  ["M9", 170.985, 313.725],
  ["M9", 170.985, 317.725],
  ["M9", 170.985, 321.725],
  ["M9", 195.985, 38.725],
  ["M9", 195.985, 42.725],
  ["M9", 195.985, 46.725],
  ["M9", 195.985, 88.725],
  ["M9", 195.985, 92.725],
  ["M9", 195.985, 96.725],
  ["M9", 195.985, 138.725],
  ["M9", 195.985, 142.725],
  ["M9", 195.985, 146.725],
  ["M9", 195.985, 188.725],
  ["M9", 195.985, 192.725],
  ["M9", 195.985, 196.725],
  ["M9", 195.985, 238.725],
  ["M9", 195.985, 242.725],
  ["M9", 195.985, 246.725],
  ["M9", 195.985, 288.725],
  ["M9", 195.985, 292.725],
  ["M9", 195.985, 296.725],
  ["M9", 195.985, 338.725],
  ["M9", 195.985, 342.725],
  ["M9", 195.985, 346.725],
  ["M9", 220.985, 13.725],
  ["M9", 220.985, 17.725],
  ["M9", 220.985, 21.725],
  ["M9", 220.985, 63.725],
  ["M9", 220.985, 67.725],
  ["M9", 220.985, 71.725],
  ["M9", 220.985, 113.725],
  ["M9", 220.985, 117.725],
  ["M9", 220.985, 121.725],
  ["M9", 220.985, 163.725],
  ["M9", 220.985, 167.725],
  ["M9", 220.985, 171.725],
  ["M9", 220.985, 213.725],
  ["M9", 220.985, 217.725],
  ["M9", 220.985, 221.725],
  ["M9", 220.985, 263.725],
  ["M9", 220.985, 267.725],
  ["M9", 220.985, 271.725],
  ["M9", 220.985, 313.725],
  ["M9", 220.985, 317.725],
  ["M9", 220.985, 321.725],
  ["M9", 245.985, 38.725],
  ["M9", 245.985, 42.725],
  ["M9", 245.985, 46.725],
  ["M9", 245.985, 88.725],
  ["M9", 245.985, 92.725],
  ["M9", 245.985, 96.725],
  ["M9", 245.985, 138.725],
  ["M9", 245.985, 142.725],
  ["M9", 245.985, 146.725],
  ["M9", 245.985, 188.725],
  ["M9", 245.985, 192.725],
  ["M9", 245.985, 196.725],
  ["M9", 245.985, 238.725],
  ["M9", 245.985, 242.725],
  ["M9", 245.985, 246.725],
  ["M9", 245.985, 288.725],
  ["M9", 245.985, 292.725],
  ["M9", 245.985, 296.725],
  ["M9", 245.985, 338.725],
  ["M9", 245.985, 342.725],
  ["M9", 245.985, 346.725],
  ["M9", 270.985, 13.725],
  ["M9", 270.985, 17.725],
  ["M9", 270.985, 21.725],
  ["M9", 270.985, 63.725],
  ["M9", 270.985, 67.725],
  ["M9", 270.985, 71.725],
  ["M9", 270.985, 113.725],
  ["M9", 270.985, 117.725],
  ["M9", 270.985, 121.725],
  ["M9", 270.985, 163.725],
  ["M9", 270.985, 167.725],
  ["M9", 270.985, 171.725],
  ["M9", 270.985, 213.725],
  ["M9", 270.985, 217.725],
  ["M9", 270.985, 221.725],
  ["M9", 270.985, 263.725],
  ["M9", 270.985, 267.725],
  ["M9", 270.985, 271.725],
  ["M9", 270.985, 313.725],
  ["M9", 270.985, 317.725],
  ["M9", 270.985, 321.725],
  ["M9", 295.985, 38.725],
  ["M9", 295.985, 42.725],
  ["M9", 295.985, 46.725],
  ["M9", 295.985, 88.725],
  ["M9", 295.985, 92.725],
  ["M9", 295.985, 96.725],
  ["M9", 295.985, 138.725],
  ["M9", 295.985, 142.725],
  ["M9", 295.985, 146.725],
  ["M9", 295.985, 188.725],
  ["M9", 295.985, 192.725],
  ["M9", 295.985, 196.725],
  ["M9", 295.985, 238.725],
  ["M9", 295.985, 242.725],
  ["M9", 295.985, 246.725],
  ["M9", 295.985, 288.725],
  ["M9", 295.985, 292.725],
  ["M9", 295.985, 296.725],
  ["M9", 295.985, 338.725],
  ["M9", 295.985, 342.725],
  ["M9", 295.985, 346.725],
]
sources.VSS = [
  ["M9", 17.785, 38.725],
  ["M9", 17.785, 42.725],
  ["M9", 17.785, 46.725],
  ["M9", 17.785, 88.725],
  ["M9", 17.785, 92.725],
  ["M9", 17.785, 96.725],
  ["M9", 17.785, 138.725],
  ["M9", 17.785, 142.725],
  ["M9", 17.785, 146.725],
  ["M9", 17.785, 188.725],
  ["M9", 17.785, 192.725],
  ["M9", 17.785, 196.725],
  ["M9", 17.785, 238.725],
  ["M9", 17.785, 242.725],
  ["M9", 17.785, 246.725],
  ["M9", 17.785, 288.725],
  ["M9", 17.785, 292.725],
  ["M9", 17.785, 296.725],
  ["M9", 17.785, 338.725],
  ["M9", 17.785, 342.725],
  ["M9", 17.785, 346.725],
  ["M9", 42.785, 13.725],
  ["M9", 42.785, 17.725],
  ["M9", 42.785, 21.725],
  ["M9", 42.785, 63.725],
  ["M9", 42.785, 67.725],
  ["M9", 42.785, 71.725],
  ["M9", 42.785, 113.725],
  ["M9", 42.785, 117.725],
  ["M9", 42.785, 121.725],
  ["M9", 42.785, 163.725],
  ["M9", 42.785, 167.725],
  ["M9", 42.785, 171.725],
  ["M9", 42.785, 213.725],
  ["M9", 42.785, 217.725],
  ["M9", 42.785, 221.725],
  ["M9", 42.785, 263.725],
  ["M9", 42.785, 267.725],
  ["M9", 42.785, 271.725],
  ["M9", 42.785, 313.725],
  ["M9", 42.785, 317.725],
  ["M9", 42.785, 321.725],
  ["M9", 67.785, 38.725],
  ["M9", 67.785, 42.725],
  ["M9", 67.785, 46.725],
  ["M9", 67.785, 88.725],
  ["M9", 67.785, 92.725],
  ["M9", 67.785, 96.725],
  ["M9", 67.785, 138.725],
  ["M9", 67.785, 142.725],
  ["M9", 67.785, 146.725],
  ["M9", 67.785, 188.725],
  ["M9", 67.785, 192.725],
  ["M9", 67.785, 196.725],
  ["M9", 67.785, 238.725],
  ["M9", 67.785, 242.725],
  ["M9", 67.785, 246.725],
  ["M9", 67.785, 288.725],
  ["M9", 67.785, 292.725],
  ["M9", 67.785, 296.725],
  ["M9", 67.785, 338.725],
  ["M9", 67.785, 342.725],
  ["M9", 67.785, 346.725],
  ["M9", 92.785, 13.725],
  ["M9", 92.785, 17.725],
  ["M9", 92.785, 21.725],
  ["M9", 92.785, 63.725],
  ["M9", 92.785, 67.725],
  ["M9", 92.785, 71.725],
  ["M9", 92.785, 113.725],
  ["M9", 92.785, 117.725],
  ["M9", 92.785, 121.725],
  ["M9", 92.785, 163.725],
  ["M9", 92.785, 167.725],
  ["M9", 92.785, 171.725],
  ["M9", 92.785, 213.725],
  ["M9", 92.785, 217.725],
  ["M9", 92.785, 221.725],
  ["M9", 92.785, 263.725],
  ["M9", 92.785, 267.725],
  ["M9", 92.785, 271.725],
  ["M9", 92.785, 313.725],
  ["M9", 92.785, 317.725],
  ["M9", 92.785, 321.725],
  ["M9", 117.785, 38.725],
  ["M9", 117.785, 42.725],
  ["M9", 117.785, 46.725],
  ["M9", 117.785, 88.725],
  ["M9", 117.785, 92.725],
  ["M9", 117.785, 96.725],
  ["M9", 117.785, 138.725],
  ["M9", 117.785, 142.725],
  ["M9", 117.785, 146.725],
  ["M9", 117.785, 188.725],
  ["M9", 117.785, 192.725],
  ["M9", 117.785, 196.725],
  ["M9", 117.785, 238.725],
  ["M9", 117.785, 242.725],
  ["M9", 117.785, 246.725],
  ["M9", 117.785, 288.725],
  ["M9", 117.785, 292.725],
  ["M9", 117.785, 296.725],
  ["M9", 117.785, 338.725],
  ["M9", 117.785, 342.725],
  ["M9", 117.785, 346.725],
  ["M9", 142.785, 13.725],
  ["M9", 142.785, 17.725],
  ["M9", 142.785, 21.725],
  ["M9", 142.785, 63.725],
  ["M9", 142.785, 67.725],
  ["M9", 142.785, 71.725],
  ["M9", 142.785, 113.725],
  ["M9", 142.785, 117.725],
  ["M9", 142.785, 121.725],
  ["M9", 142.785, 163.725],
  ["M9", 142.785, 167.725],
  ["M9", 142.785, 171.725],
  ["M9", 142.785, 213.725],
  ["M9", 142.785, 217.725],
  ["M9", 142.785, 221.725],
  ["M9", 142.785, 263.725],
  ["M9", 142.785, 267.725],
  ["M9", 142.785, 271.725],
  ["M9", 142.785, 313.725],
  ["M9", 142.785, 317.725],
  ["M9", 142.785, 321.725],
  ["M9", 167.785, 38.725],
  ["M9", 167.785, 42.725],
  ["M9", 167.785, 46.725],
  ["M9", 167.785, 88.725],
  ["M9", 167.785, 92.725],
  ["M9", 167.785, 96.725],
  ["M9", 167.785, 138.725],
  ["M9", 167.785, 142.725],
  ["M9", 167.785, 146.725],
  ["M9", 167.785, 188.725],
  ["M9", 167.785, 192.725],
  ["M9", 167.785, 196.725],
  ["M9", 167.785, 238.725],
  ["M9", 167.785, 242.725],
  ["M9", 167.785, 246.725],
  ["M9", 167.785, 288.725],
  ["M9", 167.785, 292.725],
  ["M9", 167.785, 296.725],
  ["M9", 167.785, 338.725],
  ["M9", 167.785, 342.725],
  ["M9", 167.785, 346.725],
  ["M9", 192.785, 13.725],
  ["M9", 192.785, 17.725],
  ["M9", 192.785, 21.725],
  ["M9", 192.785, 63.725],
  ["M9", 192.785, 67.725],
  ["M9", 192.785, 71.725],
  ["M9", 192.785, 113.725],
  ["M9", 192.785, 117.725],
  ["M9", 192.785, 121.725],
  ["M9", 192.785, 163.725],
  ["M9", 192.785, 167.725],
  ["M9", 192.785, 171.725],
  ["M9", 192.785, 213.725],
  ["M9", 192.785, 217.725],
  ["M9", 192.785, 221.725],
  ["M9", 192.785, 263.725],
  ["M9", 192.785, 267.725],
  ["M9", 192.785, 271.725],
  ["M9", 192.785, 313.725],
  ["M9", 192.785, 317.725],
  ["M9", 192.785, 321.725],
  ["M9", 217.785, 38.725],
  ["M9", 217.785, 42.725],
  ["M9", 217.785, 46.725],
  ["M9", 217.785, 88.725],
  ["M9", 217.785, 92.725],
  ["M9", 217.785, 96.725],
  ["M9", 217.785, 138.725],
  ["M9", 217.785, 142.725],
  ["M9", 217.785, 146.725],
  ["M9", 217.785, 188.725],
  ["M9", 217.785, 192.725],
  ["M9", 217.785, 196.725],
  ["M9", 217.785, 238.725],
  ["M9", 217.785, 242.725],
  ["M9", 217.785, 246.725],
  ["M9", 217.785, 288.725],
  ["M9", 217.785, 292.725],
  ["M9", 217.785, 296.725],
  ["M9", 217.785, 338.725],
  ["M9", 217.785, 342.725],
  ["M9", 217.785, 346.725],
  ["M9", 242.785, 13.725],
  ["M9", 242.785, 17.725],
  ["M9", 242.785, 21.725],
  ["M9", 242.785, 63.725],
  ["M9", 242.785, 67.725],
  ["M9", 242.785, 71.725],
  ["M9", 242.785, 113.725],
  ["M9", 242.785, 117.725],
  ["M9", 242.785, 121.725],
  ["M9", 242.785, 163.725],
  ["M9", 242.785, 167.725],
  ["M9", 242.785, 171.725],
  ["M9", 242.785, 213.725],
  ["M9", 242.785, 217.725],
  ["M9", 242.785, 221.725],
  ["M9", 242.785, 263.725],
  ["M9", 242.785, 267.725],
  ["M9", 242.785, 271.725],
  ["M9", 242.785, 313.725],
  ["M9", 242.785, 317.725],
  ["M9", 242.785, 321.725],
  ["M9", 267.785, 38.725],
  ["M9", 267.785, 42.725],
  ["M9", 267.785, 46.725],
  ["M9", 267.785, 88.725],
  ["M9", 267.785, 92.725],
  ["M9", 267.785, 96.725],
  ["M9", 267.785, 138.725],
  ["M9", 267.785, 142.725],
  ["M9", 267.785, 146.725],
  ["M9", 267.785, 188.725],
  ["M9", 267.785, 192.725],
  ["M9", 267.785, 196.725],
  ["M9", 267.785, 238.725],
  ["M9", 267.785, 242.725],
  ["M9", 267.785, 246.725],
  ["M9", 267.785, 288.725],
  ["M9", 267.785, 292.725],
  ["M9", 267.785, 296.725],
  ["M9", 267.785, 338.725],
  ["M9", 267.785, 342.725],
  ["M9", 267.785, 346.725],
  ["M9", 292.785, 13.725],
  ["M9", 292.785, 17.725],
  ["M9", 292.785, 21.725],
  ["M9", 292.785, 63.725],
  ["M9", 292.785, 67.725],
  ["M9", 292.785, 71.725],
  ["M9", 292.785, 113.725],
  ["M9", 292.785, 117.725],
  ["M9", 292.785, 121.725],
  ["M9", 292.785, 163.725],
  ["M9", 292.785, 167.725],
  ["M9", 292.785, 171.725],
  ["M9", 292.785, 213.725],
  ["M9", 292.785, 217.725],
  ["M9", 292.785, 221.725],
  ["M9", 292.785, 263.725],
  ["M9", 292.785, 267.725],
  ["M9", 292.785, 271.725],
  ["M9", 292.785, 313.725],
  ["M9", 292.785, 317.725],
  ["M9", 292.785, 321.725],
]
