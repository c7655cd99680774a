# Bump feed points of wdec, written by flow/pdn.tcl
# 20 columns from x = 26.737 and 8 rows from y = 16.855, 25.0 um apart; VDD where column plus row is even
[power]
sources.VDD = [
  ["M9", 28.337, 12.855],
  ["M9", 28.337, 16.855],
  ["M9", 28.337, 20.855],
  ["M9", 28.337, 62.855],
  ["M9", 28.337, 66.855],
  ["M9", 28.337, 70.855],
  ["M9", 28.337, 112.855],
  ["M9", 28.337, 116.855],
  ["M9", 28.337, 120.855],
  ["M9", 28.337, 162.855],
  ["M9", 28.337, 166.855],
  ["M9", 28.337, 170.855],
  ["M9", 53.337, 37.855],
  ["M9", 53.337, 41.855],
  ["M9", 53.337, 45.855],
  ["M9", 53.337, 87.855],
  ["M9", 53.337, 91.855],
  ["M9", 53.337, 95.855],
  ["M9", 53.337, 137.855],
  ["M9", 53.337, 141.855],
  ["M9", 53.337, 145.855],
  ["M9", 53.337, 187.855],
  ["M9", 53.337, 191.855],
  ["M9", 53.337, 195.855],
  ["M9", 78.337, 12.855],
  ["M9", 78.337, 16.855],
  ["M9", 78.337, 20.855],
  ["M9", 78.337, 62.855],
  ["M9", 78.337, 66.855],
  ["M9", 78.337, 70.855],
  ["M9", 78.337, 112.855],
  ["M9", 78.337, 116.855],
  ["M9", 78.337, 120.855],
  ["M9", 78.337, 162.855],
  ["M9", 78.337, 166.855],
  ["M9", 78.337, 170.855],
  ["M9", 103.337, 37.855],
  ["M9", 103.337, 41.855],
  ["M9", 103.337, 45.855],
  ["M9", 103.337, 87.855],
  ["M9", 103.337, 91.855],
  ["M9", 103.337, 95.855],
  ["M9", 103.337, 137.855],
  ["M9", 103.337, 141.855],
  ["M9", 103.337, 145.855],
  ["M9", 103.337, 187.855],
  ["M9", 103.337, 191.855],
  ["M9", 103.337, 195.855],
  ["M9", 128.337, 12.855],
  ["M9", 128.337, 16.855],
  ["M9", 128.337, 20.855],
  ["M9", 128.337, 62.855],
  ["M9", 128.337, 66.855],
  ["M9", 128.337, 70.855],
  ["M9", 128.337, 112.855],
  ["M9", 128.337, 116.855],
  ["M9", 128.337, 120.855],
  ["M9", 128.337, 162.855],
  ["M9", 128.337, 166.855],
  ["M9", 128.337, 170.855],
  ["M9", 153.337, 37.855],
  ["M9", 153.337, 41.855],
  ["M9", 153.337, 45.855],
  ["M9", 153.337, 87.855],
  ["M9", 153.337, 91.855],
  ["M9", 153.337, 95.855],
  ["M9", 153.337, 137.855],
  ["M9", 153.337, 141.855],
  ["M9", 153.337, 145.855],
  ["M9", 153.337, 187.855],
  ["M9", 153.337, 191.855],
  ["M9", 153.337, 195.855],
  ["M9", 178.337, 12.855],
  ["M9", 178.337, 16.855],
  ["M9", 178.337, 20.855],
  ["M9", 178.337, 62.855],
  ["M9", 178.337, 66.855],
  ["M9", 178.337, 70.855],
  ["M9", 178.337, 112.855],
  ["M9", 178.337, 116.855],
  ["M9", 178.337, 120.855],
  ["M9", 178.337, 162.855],
  ["M9", 178.337, 166.855],
  ["M9", 178.337, 170.855],
  ["M9", 203.337, 37.855],
  ["M9", 203.337, 41.855],
  ["M9", 203.337, 45.855],
  ["M9", 203.337, 87.855],
  ["M9", 203.337, 91.855],
  ["M9", 203.337, 95.855],
  ["M9", 203.337, 137.855],
  ["M9", 203.337, 141.855],
  ["M9", 203.337, 145.855],
  ["M9", 203.337, 187.855],
  ["M9", 203.337, 191.855],
  ["M9", 203.337, 195.855],
  ["M9", 228.337, 12.855],
  ["M9", 228.337, 16.855],
  ["M9", 228.337, 20.855],
  ["M9", 228.337, 62.855],
  ["M9", 228.337, 66.855],
  ["M9", 228.337, 70.855],
  ["M9", 228.337, 112.855],
  ["M9", 228.337, 116.855],
  ["M9", 228.337, 120.855],
  ["M9", 228.337, 162.855],
  ["M9", 228.337, 166.855],
  ["M9", 228.337, 170.855],
  ["M9", 253.337, 37.855],
  ["M9", 253.337, 41.855],
  ["M9", 253.337, 45.855],
  ["M9", 253.337, 87.855],
  ["M9", 253.337, 91.855],
  ["M9", 253.337, 95.855],
  ["M9", 253.337, 137.855],
  ["M9", 253.337, 141.855],
  ["M9", 253.337, 145.855],
  ["M9", 253.337, 187.855],
  ["M9", 253.337, 191.855],
  ["M9", 253.337, 195.855],
  ["M9", 278.337, 12.855],
  ["M9", 278.337, 16.855],
  ["M9", 278.337, 20.855],
  ["M9", 278.337, 62.855],
  ["M9", 278.337, 66.855],
  ["M9", 278.337, 70.855],
  ["M9", 278.337, 112.855],
  ["M9", 278.337, 116.855],
  ["M9", 278.337, 120.855],
  ["M9", 278.337, 162.855],
  ["M9", 278.337, 166.855],
  ["M9", 278.337, 170.855],
  ["M9", 303.337, 37.855],
  ["M9", 303.337, 41.855],
  ["M9", 303.337, 45.855],
  ["M9", 303.337, 87.855],
  ["M9", 303.337, 91.855],
  ["M9", 303.337, 95.855],
  ["M9", 303.337, 137.855],
  ["M9", 303.337, 141.855],
  ["M9", 303.337, 145.855],
  ["M9", 303.337, 187.855],
  ["M9", 303.337, 191.855],
  ["M9", 303.337, 195.855],
  ["M9", 328.337, 12.855],
  ["M9", 328.337, 16.855],
  ["M9", 328.337, 20.855],
  ["M9", 328.337, 62.855],
  ["M9", 328.337, 66.855],
  ["M9", 328.337, 70.855],
  ["M9", 328.337, 112.855],
  ["M9", 328.337, 116.855],
  ["M9", 328.337, 120.855],
  ["M9", 328.337, 162.855],
  ["M9", 328.337, 166.855],
  ["M9", 328.337, 170.855],
  ["M9", 353.337, 37.855],
  ["M9", 353.337, 41.855],
  ["M9", 353.337, 45.855],
  ["M9", 353.337, 87.855],
  ["M9", 353.337, 91.855],
  ["M9", 353.337, 95.855],
  ["M9", 353.337, 137.855],
  ["M9", 353.337, 141.855],
  ["M9", 353.337, 145.855],
  ["M9", 353.337, 187.855],
  ["M9", 353.337, 191.855],
  ["M9", 353.337, 195.855],
  ["M9", 378.337, 12.855],
  ["M9", 378.337, 16.855],
  ["M9", 378.337, 20.855],
  ["M9", 378.337, 62.855],
  ["M9", 378.337, 66.855],
  ["M9", 378.337, 70.855],
  ["M9", 378.337, 112.855],
  ["M9", 378.337, 116.855],
  ["M9", 378.337, 120.855],
  ["M9", 378.337, 162.855],
  ["M9", 378.337, 166.855],
  ["M9", 378.337, 170.855],
  ["M9", 403.337, 37.855],
  ["M9", 403.337, 41.855],
  ["M9", 403.337, 45.855],
  ["M9", 403.337, 87.855],
  ["M9", 403.337, 91.855],
  ["M9", 403.337, 95.855],
  ["M9", 403.337, 137.855],
  ["M9", 403.337, 141.855],
  ["M9", 403.337, 145.855],
  ["M9", 403.337, 187.855],
  ["M9", 403.337, 191.855],
  ["M9", 403.337, 195.855],
  ["M9", 428.337, 12.855],
  ["M9", 428.337, 16.855],
  ["M9", 428.337, 20.855],
  ["M9", 428.337, 62.855],
  ["M9", 428.337, 66.855],
  ["M9", 428.337, 70.855],
  ["M9", 428.337, 112.855],
  ["M9", 428.337, 116.855],
  ["M9", 428.337, 120.855],
  ["M9", 428.337, 162.855],
  ["M9", 428.337, 166.855],
  ["M9", 428.337, 170.855],
  ["M9", 453.337, 37.855],
  ["M9", 453.337, 41.855],
  ["M9", 453.337, 45.855],
  ["M9", 453.337, 87.855],
  ["M9", 453.337, 91.855],
  ["M9", 453.337, 95.855],
  ["M9", 453.337, 137.855],
  ["M9", 453.337, 141.855],
  ["M9", 453.337, 145.855],
  ["M9", 453.337, 187.855],
  ["M9", 453.337, 191.855],
  ["M9", 453.337, 195.855],
  ["M9", 478.337, 12.855],
  ["M9", 478.337, 16.855],
  ["M9", 478.337, 20.855],
  ["M9", 478.337, 62.855],
  ["M9", 478.337, 66.855],
  ["M9", 478.337, 70.855],
  ["M9", 478.337, 112.855],
  ["M9", 478.337, 116.855],
  ["M9", 478.337, 120.855],
  ["M9", 478.337, 162.855],
  ["M9", 478.337, 166.855],
  ["M9", 478.337, 170.855],
  ["M9", 503.337, 37.855],
  ["M9", 503.337, 41.855],
  ["M9", 503.337, 45.855],
  ["M9", 503.337, 87.855],
  ["M9", 503.337, 91.855],
  ["M9", 503.337, 95.855],
  ["M9", 503.337, 137.855],
  ["M9", 503.337, 141.855],
  ["M9", 503.337, 145.855],
  ["M9", 503.337, 187.855],
  ["M9", 503.337, 191.855],
  ["M9", 503.337, 195.855],
]
sources.VSS = [
  ["M9", 25.137, 37.855],
  ["M9", 25.137, 41.855],
  ["M9", 25.137, 45.855],
  ["M9", 25.137, 87.855],
  ["M9", 25.137, 91.855],
  ["M9", 25.137, 95.855],
  ["M9", 25.137, 137.855],
  ["M9", 25.137, 141.855],
  ["M9", 25.137, 145.855],
  ["M9", 25.137, 187.855],
  ["M9", 25.137, 191.855],
  ["M9", 25.137, 195.855],
  ["M9", 50.137, 12.855],
  ["M9", 50.137, 16.855],
  ["M9", 50.137, 20.855],
  ["M9", 50.137, 62.855],
  ["M9", 50.137, 66.855],
  ["M9", 50.137, 70.855],
  ["M9", 50.137, 112.855],
  ["M9", 50.137, 116.855],
  ["M9", 50.137, 120.855],
  ["M9", 50.137, 162.855],
  ["M9", 50.137, 166.855],
  ["M9", 50.137, 170.855],
  ["M9", 75.137, 37.855],
  ["M9", 75.137, 41.855],
  ["M9", 75.137, 45.855],
  ["M9", 75.137, 87.855],
  ["M9", 75.137, 91.855],
  ["M9", 75.137, 95.855],
  ["M9", 75.137, 137.855],
  ["M9", 75.137, 141.855],
  ["M9", 75.137, 145.855],
  ["M9", 75.137, 187.855],
  ["M9", 75.137, 191.855],
  ["M9", 75.137, 195.855],
  ["M9", 100.137, 12.855],
  ["M9", 100.137, 16.855],
  ["M9", 100.137, 20.855],
  ["M9", 100.137, 62.855],
  ["M9", 100.137, 66.855],
  ["M9", 100.137, 70.855],
  ["M9", 100.137, 112.855],
  ["M9", 100.137, 116.855],
  ["M9", 100.137, 120.855],
  ["M9", 100.137, 162.855],
  ["M9", 100.137, 166.855],
  ["M9", 100.137, 170.855],
  ["M9", 125.137, 37.855],
  ["M9", 125.137, 41.855],
  ["M9", 125.137, 45.855],
  ["M9", 125.137, 87.855],
  ["M9", 125.137, 91.855],
  ["M9", 125.137, 95.855],
  ["M9", 125.137, 137.855],
  ["M9", 125.137, 141.855],
  ["M9", 125.137, 145.855],
  ["M9", 125.137, 187.855],
  ["M9", 125.137, 191.855],
  ["M9", 125.137, 195.855],
  ["M9", 150.137, 12.855],
  ["M9", 150.137, 16.855],
  ["M9", 150.137, 20.855],
  ["M9", 150.137, 62.855],
  ["M9", 150.137, 66.855],
  ["M9", 150.137, 70.855],
  ["M9", 150.137, 112.855],
  ["M9", 150.137, 116.855],
  ["M9", 150.137, 120.855],
  ["M9", 150.137, 162.855],
  ["M9", 150.137, 166.855],
  ["M9", 150.137, 170.855],
  ["M9", 175.137, 37.855],
  ["M9", 175.137, 41.855],
  ["M9", 175.137, 45.855],
  ["M9", 175.137, 87.855],
  ["M9", 175.137, 91.855],
  ["M9", 175.137, 95.855],
  ["M9", 175.137, 137.855],
  ["M9", 175.137, 141.855],
  ["M9", 175.137, 145.855],
  ["M9", 175.137, 187.855],
  ["M9", 175.137, 191.855],
  ["M9", 175.137, 195.855],
  ["M9", 200.137, 12.855],
  ["M9", 200.137, 16.855],
  ["M9", 200.137, 20.855],
  ["M9", 200.137, 62.855],
  ["M9", 200.137, 66.855],
  ["M9", 200.137, 70.855],
  ["M9", 200.137, 112.855],
  ["M9", 200.137, 116.855],
  ["M9", 200.137, 120.855],
  ["M9", 200.137, 162.855],
  ["M9", 200.137, 166.855],
  ["M9", 200.137, 170.855],
  ["M9", 225.137, 37.855],
  ["M9", 225.137, 41.855],
  ["M9", 225.137, 45.855],
  ["M9", 225.137, 87.855],
  ["M9", 225.137, 91.855],
  ["M9", 225.137, 95.855],
  ["M9", 225.137, 137.855],
  ["M9", 225.137, 141.855],
  ["M9", 225.137, 145.855],
  ["M9", 225.137, 187.855],
  ["M9", 225.137, 191.855],
  ["M9", 225.137, 195.855],
  ["M9", 250.137, 12.855],
  ["M9", 250.137, 16.855],
  ["M9", 250.137, 20.855],
  ["M9", 250.137, 62.855],
  ["M9", 250.137, 66.855],
  ["M9", 250.137, 70.855],
  ["M9", 250.137, 112.855],
  ["M9", 250.137, 116.855],
  ["M9", 250.137, 120.855],
  ["M9", 250.137, 162.855],
  ["M9", 250.137, 166.855],
  ["M9", 250.137, 170.855],
  ["M9", 275.137, 37.855],
  ["M9", 275.137, 41.855],
  ["M9", 275.137, 45.855],
  ["M9", 275.137, 87.855],
  ["M9", 275.137, 91.855],
  ["M9", 275.137, 95.855],
  ["M9", 275.137, 137.855],
  ["M9", 275.137, 141.855],
  ["M9", 275.137, 145.855],
  ["M9", 275.137, 187.855],
  ["M9", 275.137, 191.855],
  ["M9", 275.137, 195.855],
  ["M9", 300.137, 12.855],
  ["M9", 300.137, 16.855],
  ["M9", 300.137, 20.855],
  ["M9", 300.137, 62.855],
  ["M9", 300.137, 66.855],
  ["M9", 300.137, 70.855],
  ["M9", 300.137, 112.855],
  ["M9", 300.137, 116.855],
  ["M9", 300.137, 120.855],
  ["M9", 300.137, 162.855],
  ["M9", 300.137, 166.855],
  ["M9", 300.137, 170.855],
  ["M9", 325.137, 37.855],
  ["M9", 325.137, 41.855],
  ["M9", 325.137, 45.855],
  ["M9", 325.137, 87.855],
  ["M9", 325.137, 91.855],
  ["M9", 325.137, 95.855],
  ["M9", 325.137, 137.855],
  ["M9", 325.137, 141.855],
  ["M9", 325.137, 145.855],
  ["M9", 325.137, 187.855],
  ["M9", 325.137, 191.855],
  ["M9", 325.137, 195.855],
  ["M9", 350.137, 12.855],
  ["M9", 350.137, 16.855],
  ["M9", 350.137, 20.855],
  ["M9", 350.137, 62.855],
  ["M9", 350.137, 66.855],
  ["M9", 350.137, 70.855],
  ["M9", 350.137, 112.855],
  ["M9", 350.137, 116.855],
  ["M9", 350.137, 120.855],
  ["M9", 350.137, 162.855],
  ["M9", 350.137, 166.855],
  ["M9", 350.137, 170.855],
  ["M9", 375.137, 37.855],
  ["M9", 375.137, 41.855],
  ["M9", 375.137, 45.855],
  ["M9", 375.137, 87.855],
  ["M9", 375.137, 91.855],
  ["M9", 375.137, 95.855],
  ["M9", 375.137, 137.855],
  ["M9", 375.137, 141.855],
  ["M9", 375.137, 145.855],
  ["M9", 375.137, 187.855],
  ["M9", 375.137, 191.855],
  ["M9", 375.137, 195.855],
  ["M9", 400.137, 12.855],
  ["M9", 400.137, 16.855],
  ["M9", 400.137, 20.855],
  ["M9", 400.137, 62.855],
  ["M9", 400.137, 66.855],
  ["M9", 400.137, 70.855],
  ["M9", 400.137, 112.855],
  ["M9", 400.137, 116.855],
  ["M9", 400.137, 120.855],
  ["M9", 400.137, 162.855],
  ["M9", 400.137, 166.855],
  ["M9", 400.137, 170.855],
  ["M9", 425.137, 37.855],
  ["M9", 425.137, 41.855],
  ["M9", 425.137, 45.855],
  ["M9", 425.137, 87.855],
  ["M9", 425.137, 91.855],
  ["M9", 425.137, 95.855],
  ["M9", 425.137, 137.855],
  ["M9", 425.137, 141.855],
  ["M9", 425.137, 145.855],
  ["M9", 425.137, 187.855],
  ["M9", 425.137, 191.855],
  ["M9", 425.137, 195.855],
  ["M9", 450.137, 12.855],
  ["M9", 450.137, 16.855],
  ["M9", 450.137, 20.855],
  ["M9", 450.137, 62.855],
  ["M9", 450.137, 66.855],
  ["M9", 450.137, 70.855],
  ["M9", 450.137, 112.855],
  ["M9", 450.137, 116.855],
  ["M9", 450.137, 120.855],
  ["M9", 450.137, 162.855],
  ["M9", 450.137, 166.855],
  ["M9", 450.137, 170.855],
  ["M9", 475.137, 37.855],
  ["M9", 475.137, 41.855],
  ["M9", 475.137, 45.855],
  ["M9", 475.137, 87.855],
  ["M9", 475.137, 91.855],
  ["M9", 475.137, 95.855],
  ["M9", 475.137, 137.855],
  ["M9", 475.137, 141.855],
  ["M9", 475.137, 145.855],
  ["M9", 475.137, 187.855],
  ["M9", 475.137, 191.855],
  ["M9", 475.137, 195.855],
  ["M9", 500.137, 12.855],
  ["M9", 500.137, 16.855],
  ["M9", 500.137, 20.855],
  ["M9", 500.137, 62.855],
  ["M9", 500.137, 66.855],
  ["M9", 500.137, 70.855],
  ["M9", 500.137, 112.855],
  ["M9", 500.137, 116.855],
  ["M9", 500.137, 120.855],
  ["M9", 500.137, 162.855],
  ["M9", 500.137, 166.855],
  ["M9", 500.137, 170.855],
]
