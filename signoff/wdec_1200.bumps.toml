# Bump feed points of wdec_1200, written by flow/pdn.tcl
# 20 columns from x = 26.791 and 8 rows from y = 16.855, 25.0 um apart; VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 28.391, 12.855],
  ["M9", 28.391, 16.855],
  ["M9", 28.391, 20.855],
  ["M9", 28.391, 62.855],
  ["M9", 28.391, 66.855],
  ["M9", 28.391, 70.855],
  ["M9", 28.391, 112.855],
  ["M9", 28.391, 116.855],
  ["M9", 28.391, 120.855],
  ["M9", 28.391, 162.855],
  ["M9", 28.391, 166.855],
  ["M9", 28.391, 170.855],
  ["M9", 53.391, 37.855],
  ["M9", 53.391, 41.855],
  ["M9", 53.391, 45.855],
  ["M9", 53.391, 87.855],
  ["M9", 53.391, 91.855],
  ["M9", 53.391, 95.855],
  ["M9", 53.391, 137.855],
  ["M9", 53.391, 141.855],
  ["M9", 53.391, 145.855],
  ["M9", 53.391, 187.855],
  ["M9", 53.391, 191.855],
  ["M9", 53.391, 195.855],
  ["M9", 78.391, 12.855],
  ["M9", 78.391, 16.855],
  ["M9", 78.391, 20.855],
  ["M9", 78.391, 62.855],
  ["M9", 78.391, 66.855],
  ["M9", 78.391, 70.855],
  ["M9", 78.391, 112.855],
  ["M9", 78.391, 116.855],
  ["M9", 78.391, 120.855],
  ["M9", 78.391, 162.855],
  ["M9", 78.391, 166.855],
  ["M9", 78.391, 170.855],
  ["M9", 103.391, 37.855],
  ["M9", 103.391, 41.855],
  ["M9", 103.391, 45.855],
  ["M9", 103.391, 87.855],
  ["M9", 103.391, 91.855],
  ["M9", 103.391, 95.855],
  ["M9", 103.391, 137.855],
  ["M9", 103.391, 141.855],
  ["M9", 103.391, 145.855],
  ["M9", 103.391, 187.855],
  ["M9", 103.391, 191.855],
  ["M9", 103.391, 195.855],
  ["M9", 128.391, 12.855],
  ["M9", 128.391, 16.855],
  ["M9", 128.391, 20.855],
  ["M9", 128.391, 62.855],
  ["M9", 128.391, 66.855],
  ["M9", 128.391, 70.855],
  ["M9", 128.391, 112.855],
  ["M9", 128.391, 116.855],
  ["M9", 128.391, 120.855],
  ["M9", 128.391, 162.855],
  ["M9", 128.391, 166.855],
  ["M9", 128.391, 170.855],
  ["M9", 153.391, 37.855],
  ["M9", 153.391, 41.855],
  ["M9", 153.391, 45.855],
  ["M9", 153.391, 87.855],
  ["M9", 153.391, 91.855],
  ["M9", 153.391, 95.855],
  ["M9", 153.391, 137.855],
  ["M9", 153.391, 141.855],
  ["M9", 153.391, 145.855],
  ["M9", 153.391, 187.855],
  ["M9", 153.391, 191.855],
  ["M9", 153.391, 195.855],
  ["M9", 178.391, 12.855],
  ["M9", 178.391, 16.855],
  ["M9", 178.391, 20.855],
  ["M9", 178.391, 62.855],
  ["M9", 178.391, 66.855],
  ["M9", 178.391, 70.855],
  ["M9", 178.391, 112.855],
  ["M9", 178.391, 116.855],
  ["M9", 178.391, 120.855],
  ["M9", 178.391, 162.855],
  ["M9", 178.391, 166.855],
  ["M9", 178.391, 170.855],
  ["M9", 203.391, 37.855],
  ["M9", 203.391, 41.855],
  ["M9", 203.391, 45.855],
  ["M9", 203.391, 87.855],
  ["M9", 203.391, 91.855],
  ["M9", 203.391, 95.855],
  ["M9", 203.391, 137.855],
  ["M9", 203.391, 141.855],
  ["M9", 203.391, 145.855],
  ["M9", 203.391, 187.855],
  ["M9", 203.391, 191.855],
  ["M9", 203.391, 195.855],
  ["M9", 228.391, 12.855],
  ["M9", 228.391, 16.855],
  ["M9", 228.391, 20.855],
  ["M9", 228.391, 62.855],
  ["M9", 228.391, 66.855],
  ["M9", 228.391, 70.855],
  ["M9", 228.391, 112.855],
  ["M9", 228.391, 116.855],
  ["M9", 228.391, 120.855],
  ["M9", 228.391, 162.855],
  ["M9", 228.391, 166.855],
  ["M9", 228.391, 170.855],
  ["M9", 253.391, 37.855],
  ["M9", 253.391, 41.855],
  ["M9", 253.391, 45.855],
  ["M9", 253.391, 87.855],
  ["M9", 253.391, 91.855],
  ["M9", 253.391, 95.855],
  ["M9", 253.391, 137.855],
  ["M9", 253.391, 141.855],
  ["M9", 253.391, 145.855],
  ["M9", 253.391, 187.855],
  ["M9", 253.391, 191.855],
  ["M9", 253.391, 195.855],
  ["M9", 278.391, 12.855],
  ["M9", 278.391, 16.855],
  ["M9", 278.391, 20.855],
  ["M9", 278.391, 62.855],
  ["M9", 278.391, 66.855],
  ["M9", 278.391, 70.855],
  ["M9", 278.391, 112.855],
  ["M9", 278.391, 116.855],
  ["M9", 278.391, 120.855],
  ["M9", 278.391, 162.855],
  ["M9", 278.391, 166.855],
  ["M9", 278.391, 170.855],
  ["M9", 303.391, 37.855],
  ["M9", 303.391, 41.855],
  ["M9", 303.391, 45.855],
  ["M9", 303.391, 87.855],
  ["M9", 303.391, 91.855],
  ["M9", 303.391, 95.855],
  ["M9", 303.391, 137.855],
  ["M9", 303.391, 141.855],
  ["M9", 303.391, 145.855],
  ["M9", 303.391, 187.855],
  ["M9", 303.391, 191.855],
  ["M9", 303.391, 195.855],
  ["M9", 328.391, 12.855],
  ["M9", 328.391, 16.855],
  ["M9", 328.391, 20.855],
  ["M9", 328.391, 62.855],
  ["M9", 328.391, 66.855],
  ["M9", 328.391, 70.855],
  ["M9", 328.391, 112.855],
  ["M9", 328.391, 116.855],
  ["M9", 328.391, 120.855],
  ["M9", 328.391, 162.855],
  ["M9", 328.391, 166.855],
  ["M9", 328.391, 170.855],
  ["M9", 353.391, 37.855],
  ["M9", 353.391, 41.855],
  ["M9", 353.391, 45.855],
  ["M9", 353.391, 87.855],
  ["M9", 353.391, 91.855],
  ["M9", 353.391, 95.855],
  ["M9", 353.391, 137.855],
  ["M9", 353.391, 141.855],
  ["M9", 353.391, 145.855],
  ["M9", 353.391, 187.855],
  ["M9", 353.391, 191.855],
  ["M9", 353.391, 195.855],
  ["M9", 378.391, 12.855],
  ["M9", 378.391, 16.855],
  ["M9", 378.391, 20.855],
  ["M9", 378.391, 62.855],
  ["M9", 378.391, 66.855],
  ["M9", 378.391, 70.855],
  ["M9", 378.391, 112.855],
  ["M9", 378.391, 116.855],
  ["M9", 378.391, 120.855],
  ["M9", 378.391, 162.855],
  ["M9", 378.391, 166.855],
  ["M9", 378.391, 170.855],
  ["M9", 403.391, 37.855],
  ["M9", 403.391, 41.855],
  ["M9", 403.391, 45.855],
  ["M9", 403.391, 87.855],
  ["M9", 403.391, 91.855],
  ["M9", 403.391, 95.855],
  ["M9", 403.391, 137.855],
  ["M9", 403.391, 141.855],
  ["M9", 403.391, 145.855],
  ["M9", 403.391, 187.855],
  ["M9", 403.391, 191.855],
  ["M9", 403.391, 195.855],
  ["M9", 428.391, 12.855],
  ["M9", 428.391, 16.855],
  ["M9", 428.391, 20.855],
  ["M9", 428.391, 62.855],
  ["M9", 428.391, 66.855],
  ["M9", 428.391, 70.855],
  ["M9", 428.391, 112.855],
  ["M9", 428.391, 116.855],
  ["M9", 428.391, 120.855],
  ["M9", 428.391, 162.855],
  ["M9", 428.391, 166.855],
  ["M9", 428.391, 170.855],
  ["M9", 453.391, 37.855],
  ["M9", 453.391, 41.855],
  ["M9", 453.391, 45.855],
  ["M9", 453.391, 87.855],
  ["M9", 453.391, 91.855],
  ["M9", 453.391, 95.855],
  ["M9", 453.391, 137.855],
  ["M9", 453.391, 141.855],
  ["M9", 453.391, 145.855],
  ["M9", 453.391, 187.855],
  ["M9", 453.391, 191.855],
  ["M9", 453.391, 195.855],
  ["M9", 478.391, 12.855],
  ["M9", 478.391, 16.855],
  ["M9", 478.391, 20.855],
  ["M9", 478.391, 62.855],
  ["M9", 478.391, 66.855],
  ["M9", 478.391, 70.855],
  ["M9", 478.391, 112.855],
  ["M9", 478.391, 116.855],
  ["M9", 478.391, 120.855],
  ["M9", 478.391, 162.855],
  ["M9", 478.391, 166.855],
  ["M9", 478.391, 170.855],
  ["M9", 503.391, 37.855],
  ["M9", 503.391, 41.855],
  ["M9", 503.391, 45.855],
  ["M9", 503.391, 87.855],
  ["M9", 503.391, 91.855],
  ["M9", 503.391, 95.855],
  ["M9", 503.391, 137.855],
  ["M9", 503.391, 141.855],
  ["M9", 503.391, 145.855],
  ["M9", 503.391, 187.855],
  ["M9", 503.391, 191.855],
  ["M9", 503.391, 195.855],
]
sources.VSS = [
  ["M9", 25.191, 37.855],
  ["M9", 25.191, 41.855],
  ["M9", 25.191, 45.855],
  ["M9", 25.191, 87.855],
  ["M9", 25.191, 91.855],
  ["M9", 25.191, 95.855],
  ["M9", 25.191, 137.855],
  ["M9", 25.191, 141.855],
  ["M9", 25.191, 145.855],
  ["M9", 25.191, 187.855],
  ["M9", 25.191, 191.855],
  ["M9", 25.191, 195.855],
  ["M9", 50.191, 12.855],
  ["M9", 50.191, 16.855],
  ["M9", 50.191, 20.855],
  ["M9", 50.191, 62.855],
  ["M9", 50.191, 66.855],
  ["M9", 50.191, 70.855],
  ["M9", 50.191, 112.855],
  ["M9", 50.191, 116.855],
  ["M9", 50.191, 120.855],
  ["M9", 50.191, 162.855],
  ["M9", 50.191, 166.855],
  ["M9", 50.191, 170.855],
  ["M9", 75.191, 37.855],
  ["M9", 75.191, 41.855],
  ["M9", 75.191, 45.855],
  ["M9", 75.191, 87.855],
  ["M9", 75.191, 91.855],
  ["M9", 75.191, 95.855],
  ["M9", 75.191, 137.855],
  ["M9", 75.191, 141.855],
  ["M9", 75.191, 145.855],
  ["M9", 75.191, 187.855],
  ["M9", 75.191, 191.855],
  ["M9", 75.191, 195.855],
  ["M9", 100.191, 12.855],
  ["M9", 100.191, 16.855],
  ["M9", 100.191, 20.855],
  ["M9", 100.191, 62.855],
  ["M9", 100.191, 66.855],
  ["M9", 100.191, 70.855],
  ["M9", 100.191, 112.855],
  ["M9", 100.191, 116.855],
  ["M9", 100.191, 120.855],
  ["M9", 100.191, 162.855],
  ["M9", 100.191, 166.855],
  ["M9", 100.191, 170.855],
  ["M9", 125.191, 37.855],
  ["M9", 125.191, 41.855],
  ["M9", 125.191, 45.855],
  ["M9", 125.191, 87.855],
  ["M9", 125.191, 91.855],
  ["M9", 125.191, 95.855],
  ["M9", 125.191, 137.855],
  ["M9", 125.191, 141.855],
  ["M9", 125.191, 145.855],
  ["M9", 125.191, 187.855],
  ["M9", 125.191, 191.855],
  ["M9", 125.191, 195.855],
  ["M9", 150.191, 12.855],
  ["M9", 150.191, 16.855],
  ["M9", 150.191, 20.855],
  ["M9", 150.191, 62.855],
  ["M9", 150.191, 66.855],
  ["M9", 150.191, 70.855],
  ["M9", 150.191, 112.855],
  ["M9", 150.191, 116.855],
  ["M9", 150.191, 120.855],
  ["M9", 150.191, 162.855],
  ["M9", 150.191, 166.855],
  ["M9", 150.191, 170.855],
  ["M9", 175.191, 37.855],
  ["M9", 175.191, 41.855],
  ["M9", 175.191, 45.855],
  ["M9", 175.191, 87.855],
  ["M9", 175.191, 91.855],
  ["M9", 175.191, 95.855],
  ["M9", 175.191, 137.855],
  ["M9", 175.191, 141.855],
  ["M9", 175.191, 145.855],
  ["M9", 175.191, 187.855],
  ["M9", 175.191, 191.855],
  ["M9", 175.191, 195.855],
  ["M9", 200.191, 12.855],
  ["M9", 200.191, 16.855],
  ["M9", 200.191, 20.855],
  ["M9", 200.191, 62.855],
  ["M9", 200.191, 66.855],
  ["M9", 200.191, 70.855],
  ["M9", 200.191, 112.855],
  ["M9", 200.191, 116.855],
  ["M9", 200.191, 120.855],
  ["M9", 200.191, 162.855],
  ["M9", 200.191, 166.855],
  ["M9", 200.191, 170.855],
  ["M9", 225.191, 37.855],
  ["M9", 225.191, 41.855],
  ["M9", 225.191, 45.855],
  ["M9", 225.191, 87.855],
  ["M9", 225.191, 91.855],
  ["M9", 225.191, 95.855],
  ["M9", 225.191, 137.855],
  ["M9", 225.191, 141.855],
  ["M9", 225.191, 145.855],
  ["M9", 225.191, 187.855],
  ["M9", 225.191, 191.855],
  ["M9", 225.191, 195.855],
  ["M9", 250.191, 12.855],
  ["M9", 250.191, 16.855],
  ["M9", 250.191, 20.855],
  ["M9", 250.191, 62.855],
  ["M9", 250.191, 66.855],
  ["M9", 250.191, 70.855],
  ["M9", 250.191, 112.855],
  ["M9", 250.191, 116.855],
  ["M9", 250.191, 120.855],
  ["M9", 250.191, 162.855],
  ["M9", 250.191, 166.855],
  ["M9", 250.191, 170.855],
  ["M9", 275.191, 37.855],
  ["M9", 275.191, 41.855],
  ["M9", 275.191, 45.855],
  ["M9", 275.191, 87.855],
  ["M9", 275.191, 91.855],
  ["M9", 275.191, 95.855],
  ["M9", 275.191, 137.855],
  ["M9", 275.191, 141.855],
  ["M9", 275.191, 145.855],
  ["M9", 275.191, 187.855],
  ["M9", 275.191, 191.855],
  ["M9", 275.191, 195.855],
  ["M9", 300.191, 12.855],
  ["M9", 300.191, 16.855],
  ["M9", 300.191, 20.855],
  ["M9", 300.191, 62.855],
  ["M9", 300.191, 66.855],
  ["M9", 300.191, 70.855],
  ["M9", 300.191, 112.855],
  ["M9", 300.191, 116.855],
  ["M9", 300.191, 120.855],
  ["M9", 300.191, 162.855],
  ["M9", 300.191, 166.855],
  ["M9", 300.191, 170.855],
  ["M9", 325.191, 37.855],
  ["M9", 325.191, 41.855],
  ["M9", 325.191, 45.855],
  ["M9", 325.191, 87.855],
  ["M9", 325.191, 91.855],
  ["M9", 325.191, 95.855],
  ["M9", 325.191, 137.855],
  ["M9", 325.191, 141.855],
  ["M9", 325.191, 145.855],
  ["M9", 325.191, 187.855],
  ["M9", 325.191, 191.855],
  ["M9", 325.191, 195.855],
  ["M9", 350.191, 12.855],
  ["M9", 350.191, 16.855],
  ["M9", 350.191, 20.855],
  ["M9", 350.191, 62.855],
  ["M9", 350.191, 66.855],
  ["M9", 350.191, 70.855],
  ["M9", 350.191, 112.855],
  ["M9", 350.191, 116.855],
  ["M9", 350.191, 120.855],
  ["M9", 350.191, 162.855],
  ["M9", 350.191, 166.855],
  ["M9", 350.191, 170.855],
  ["M9", 375.191, 37.855],
  ["M9", 375.191, 41.855],
  ["M9", 375.191, 45.855],
  ["M9", 375.191, 87.855],
  ["M9", 375.191, 91.855],
  ["M9", 375.191, 95.855],
  ["M9", 375.191, 137.855],
  ["M9", 375.191, 141.855],
  ["M9", 375.191, 145.855],
  ["M9", 375.191, 187.855],
  ["M9", 375.191, 191.855],
  ["M9", 375.191, 195.855],
  ["M9", 400.191, 12.855],
  ["M9", 400.191, 16.855],
  ["M9", 400.191, 20.855],
  ["M9", 400.191, 62.855],
  ["M9", 400.191, 66.855],
  ["M9", 400.191, 70.855],
  ["M9", 400.191, 112.855],
  ["M9", 400.191, 116.855],
  ["M9", 400.191, 120.855],
  ["M9", 400.191, 162.855],
  ["M9", 400.191, 166.855],
  ["M9", 400.191, 170.855],
  ["M9", 425.191, 37.855],
  ["M9", 425.191, 41.855],
  ["M9", 425.191, 45.855],
  ["M9", 425.191, 87.855],
  ["M9", 425.191, 91.855],
  ["M9", 425.191, 95.855],
  ["M9", 425.191, 137.855],
  ["M9", 425.191, 141.855],
  ["M9", 425.191, 145.855],
  ["M9", 425.191, 187.855],
  ["M9", 425.191, 191.855],
  ["M9", 425.191, 195.855],
  ["M9", 450.191, 12.855],
  ["M9", 450.191, 16.855],
  ["M9", 450.191, 20.855],
  ["M9", 450.191, 62.855],
  ["M9", 450.191, 66.855],
  ["M9", 450.191, 70.855],
  ["M9", 450.191, 112.855],
  ["M9", 450.191, 116.855],
  ["M9", 450.191, 120.855],
  ["M9", 450.191, 162.855],
  ["M9", 450.191, 166.855],
  ["M9", 450.191, 170.855],
  ["M9", 475.191, 37.855],
  ["M9", 475.191, 41.855],
  ["M9", 475.191, 45.855],
  ["M9", 475.191, 87.855],
  ["M9", 475.191, 91.855],
  ["M9", 475.191, 95.855],
  ["M9", 475.191, 137.855],
  ["M9", 475.191, 141.855],
  ["M9", 475.191, 145.855],
  ["M9", 475.191, 187.855],
  ["M9", 475.191, 191.855],
  ["M9", 475.191, 195.855],
  ["M9", 500.191, 12.855],
  ["M9", 500.191, 16.855],
  ["M9", 500.191, 20.855],
  ["M9", 500.191, 62.855],
  ["M9", 500.191, 66.855],
  ["M9", 500.191, 70.855],
  ["M9", 500.191, 112.855],
  ["M9", 500.191, 116.855],
  ["M9", 500.191, 120.855],
  ["M9", 500.191, 162.855],
  ["M9", 500.191, 166.855],
  ["M9", 500.191, 170.855],
]
