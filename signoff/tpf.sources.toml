# Written by flow/tpf/bumps.tcl from the top's power grid: do not edit.
[power]
sources.VDD = [
  ["M9", 17.500, 18.000],
  ["M9", 17.500, 20.000],
  ["M9", 17.500, 22.000],
  ["M9", 17.500, 24.000],
  ["M9", 17.500, 26.000],
  ["M9", 17.500, 28.000],
  ["M9", 17.500, 30.000],
  ["M9", 17.500, 32.000],
  ["M9", 67.500, 18.000],
  ["M9", 67.500, 20.000],
  ["M9", 67.500, 22.000],
  ["M9", 67.500, 24.000],
  ["M9", 67.500, 26.000],
  ["M9", 67.500, 28.000],
  ["M9", 67.500, 30.000],
  ["M9", 67.500, 32.000],
  ["M9", 117.500, 18.000],
  ["M9", 117.500, 20.000],
  ["M9", 117.500, 22.000],
  ["M9", 117.500, 24.000],
  ["M9", 117.500, 26.000],
  ["M9", 117.500, 28.000],
  ["M9", 117.500, 30.000],
  ["M9", 117.500, 32.000],
  ["M9", 167.500, 18.000],
  ["M9", 167.500, 20.000],
  ["M9", 167.500, 22.000],
  ["M9", 167.500, 24.000],
  ["M9", 167.500, 26.000],
  ["M9", 167.500, 28.000],
  ["M9", 167.500, 30.000],
  ["M9", 167.500, 32.000],
  ["M9", 217.500, 18.000],
  ["M9", 217.500, 20.000],
  ["M9", 217.500, 22.000],
  ["M9", 217.500, 24.000],
  ["M9", 217.500, 26.000],
  ["M9", 217.500, 28.000],
  ["M9", 217.500, 30.000],
  ["M9", 217.500, 32.000],
  ["M9", 267.500, 18.000],
  ["M9", 267.500, 20.000],
  ["M9", 267.500, 22.000],
  ["M9", 267.500, 24.000],
  ["M9", 267.500, 26.000],
  ["M9", 267.500, 28.000],
  ["M9", 267.500, 30.000],
  ["M9", 267.500, 32.000],
  ["M9", 17.500, 68.000],
  ["M9", 17.500, 70.000],
  ["M9", 17.500, 72.000],
  ["M9", 17.500, 74.000],
  ["M9", 17.500, 76.000],
  ["M9", 17.500, 78.000],
  ["M9", 17.500, 80.000],
  ["M9", 17.500, 82.000],
  ["M9", 67.500, 68.000],
  ["M9", 67.500, 70.000],
  ["M9", 67.500, 72.000],
  ["M9", 67.500, 74.000],
  ["M9", 67.500, 76.000],
  ["M9", 67.500, 78.000],
  ["M9", 67.500, 80.000],
  ["M9", 67.500, 82.000],
  ["M9", 117.500, 68.000],
  ["M9", 117.500, 70.000],
  ["M9", 117.500, 72.000],
  ["M9", 117.500, 74.000],
  ["M9", 117.500, 76.000],
  ["M9", 117.500, 78.000],
  ["M9", 117.500, 80.000],
  ["M9", 117.500, 82.000],
  ["M9", 167.500, 68.000],
  ["M9", 167.500, 70.000],
  ["M9", 167.500, 72.000],
  ["M9", 167.500, 74.000],
  ["M9", 167.500, 76.000],
  ["M9", 167.500, 78.000],
  ["M9", 167.500, 80.000],
  ["M9", 167.500, 82.000],
  ["M9", 217.500, 68.000],
  ["M9", 217.500, 70.000],
  ["M9", 217.500, 72.000],
  ["M9", 217.500, 74.000],
  ["M9", 217.500, 76.000],
  ["M9", 217.500, 78.000],
  ["M9", 217.500, 80.000],
  ["M9", 217.500, 82.000],
  ["M9", 267.500, 68.000],
  ["M9", 267.500, 70.000],
  ["M9", 267.500, 72.000],
  ["M9", 267.500, 74.000],
  ["M9", 267.500, 76.000],
  ["M9", 267.500, 78.000],
  ["M9", 267.500, 80.000],
  ["M9", 267.500, 82.000],
  ["M9", 17.500, 118.000],
  ["M9", 17.500, 120.000],
  ["M9", 17.500, 122.000],
  ["M9", 17.500, 124.000],
  ["M9", 17.500, 126.000],
  ["M9", 17.500, 128.000],
  ["M9", 17.500, 130.000],
  ["M9", 17.500, 132.000],
  ["M9", 67.500, 118.000],
  ["M9", 67.500, 120.000],
  ["M9", 67.500, 122.000],
  ["M9", 67.500, 124.000],
  ["M9", 67.500, 126.000],
  ["M9", 67.500, 128.000],
  ["M9", 67.500, 130.000],
  ["M9", 67.500, 132.000],
  ["M9", 117.500, 118.000],
  ["M9", 117.500, 120.000],
  ["M9", 117.500, 122.000],
  ["M9", 117.500, 124.000],
  ["M9", 117.500, 126.000],
  ["M9", 117.500, 128.000],
  ["M9", 117.500, 130.000],
  ["M9", 117.500, 132.000],
  ["M9", 167.500, 118.000],
  ["M9", 167.500, 120.000],
  ["M9", 167.500, 122.000],
  ["M9", 167.500, 124.000],
  ["M9", 167.500, 126.000],
  ["M9", 167.500, 128.000],
  ["M9", 167.500, 130.000],
  ["M9", 167.500, 132.000],
  ["M9", 217.500, 118.000],
  ["M9", 217.500, 120.000],
  ["M9", 217.500, 122.000],
  ["M9", 217.500, 124.000],
  ["M9", 217.500, 126.000],
  ["M9", 217.500, 128.000],
  ["M9", 217.500, 130.000],
  ["M9", 217.500, 132.000],
  ["M9", 267.500, 118.000],
  ["M9", 267.500, 120.000],
  ["M9", 267.500, 122.000],
  ["M9", 267.500, 124.000],
  ["M9", 267.500, 126.000],
  ["M9", 267.500, 128.000],
  ["M9", 267.500, 130.000],
  ["M9", 267.500, 132.000],
  ["M9", 17.500, 168.000],
  ["M9", 17.500, 170.000],
  ["M9", 17.500, 172.000],
  ["M9", 17.500, 174.000],
  ["M9", 17.500, 176.000],
  ["M9", 17.500, 178.000],
  ["M9", 17.500, 180.000],
  ["M9", 17.500, 182.000],
  ["M9", 67.500, 168.000],
  ["M9", 67.500, 170.000],
  ["M9", 67.500, 172.000],
  ["M9", 67.500, 174.000],
  ["M9", 67.500, 176.000],
  ["M9", 67.500, 178.000],
  ["M9", 67.500, 180.000],
  ["M9", 67.500, 182.000],
  ["M9", 117.500, 168.000],
  ["M9", 117.500, 170.000],
  ["M9", 117.500, 172.000],
  ["M9", 117.500, 174.000],
  ["M9", 117.500, 176.000],
  ["M9", 117.500, 178.000],
  ["M9", 117.500, 180.000],
  ["M9", 117.500, 182.000],
  ["M9", 167.500, 168.000],
  ["M9", 167.500, 170.000],
  ["M9", 167.500, 172.000],
  ["M9", 167.500, 174.000],
  ["M9", 167.500, 176.000],
  ["M9", 167.500, 178.000],
  ["M9", 167.500, 180.000],
  ["M9", 167.500, 182.000],
  ["M9", 217.500, 168.000],
  ["M9", 217.500, 170.000],
  ["M9", 217.500, 172.000],
  ["M9", 217.500, 174.000],
  ["M9", 217.500, 176.000],
  ["M9", 217.500, 178.000],
  ["M9", 217.500, 180.000],
  ["M9", 217.500, 182.000],
  ["M9", 267.500, 168.000],
  ["M9", 267.500, 170.000],
  ["M9", 267.500, 172.000],
  ["M9", 267.500, 174.000],
  ["M9", 267.500, 176.000],
  ["M9", 267.500, 178.000],
  ["M9", 267.500, 180.000],
  ["M9", 267.500, 182.000],
  ["M9", 17.500, 218.000],
  ["M9", 17.500, 220.000],
  ["M9", 17.500, 222.000],
  ["M9", 17.500, 224.000],
  ["M9", 17.500, 226.000],
  ["M9", 17.500, 228.000],
  ["M9", 17.500, 230.000],
  ["M9", 17.500, 232.000],
  ["M9", 67.500, 218.000],
  ["M9", 67.500, 220.000],
  ["M9", 67.500, 222.000],
  ["M9", 67.500, 224.000],
  ["M9", 67.500, 226.000],
  ["M9", 67.500, 228.000],
  ["M9", 67.500, 230.000],
  ["M9", 67.500, 232.000],
  ["M9", 117.500, 218.000],
  ["M9", 117.500, 220.000],
  ["M9", 117.500, 222.000],
  ["M9", 117.500, 224.000],
  ["M9", 117.500, 226.000],
  ["M9", 117.500, 228.000],
  ["M9", 117.500, 230.000],
  ["M9", 117.500, 232.000],
  ["M9", 167.500, 218.000],
  ["M9", 167.500, 220.000],
  ["M9", 167.500, 222.000],
  ["M9", 167.500, 224.000],
  ["M9", 167.500, 226.000],
  ["M9", 167.500, 228.000],
  ["M9", 167.500, 230.000],
  ["M9", 167.500, 232.000],
  ["M9", 217.500, 218.000],
  ["M9", 217.500, 220.000],
  ["M9", 217.500, 222.000],
  ["M9", 217.500, 224.000],
  ["M9", 217.500, 226.000],
  ["M9", 217.500, 228.000],
  ["M9", 217.500, 230.000],
  ["M9", 217.500, 232.000],
  ["M9", 267.500, 218.000],
  ["M9", 267.500, 220.000],
  ["M9", 267.500, 222.000],
  ["M9", 267.500, 224.000],
  ["M9", 267.500, 226.000],
  ["M9", 267.500, 228.000],
  ["M9", 267.500, 230.000],
  ["M9", 267.500, 232.000],
  ["M9", 17.500, 268.000],
  ["M9", 17.500, 270.000],
  ["M9", 17.500, 272.000],
  ["M9", 17.500, 274.000],
  ["M9", 17.500, 276.000],
  ["M9", 17.500, 278.000],
  ["M9", 17.500, 280.000],
  ["M9", 17.500, 282.000],
  ["M9", 67.500, 268.000],
  ["M9", 67.500, 270.000],
  ["M9", 67.500, 272.000],
  ["M9", 67.500, 274.000],
  ["M9", 67.500, 276.000],
  ["M9", 67.500, 278.000],
  ["M9", 67.500, 280.000],
  ["M9", 67.500, 282.000],
  ["M9", 117.500, 268.000],
  ["M9", 117.500, 270.000],
  ["M9", 117.500, 272.000],
  ["M9", 117.500, 274.000],
  ["M9", 117.500, 276.000],
  ["M9", 117.500, 278.000],
  ["M9", 117.500, 280.000],
  ["M9", 117.500, 282.000],
  ["M9", 167.500, 268.000],
  ["M9", 167.500, 270.000],
  ["M9", 167.500, 272.000],
  ["M9", 167.500, 274.000],
  ["M9", 167.500, 276.000],
  ["M9", 167.500, 278.000],
  ["M9", 167.500, 280.000],
  ["M9", 167.500, 282.000],
  ["M9", 217.500, 268.000],
  ["M9", 217.500, 270.000],
  ["M9", 217.500, 272.000],
  ["M9", 217.500, 274.000],
  ["M9", 217.500, 276.000],
  ["M9", 217.500, 278.000],
  ["M9", 217.500, 280.000],
  ["M9", 217.500, 282.000],
  ["M9", 267.500, 268.000],
  ["M9", 267.500, 270.000],
  ["M9", 267.500, 272.000],
  ["M9", 267.500, 274.000],
  ["M9", 267.500, 276.000],
  ["M9", 267.500, 278.000],
  ["M9", 267.500, 280.000],
  ["M9", 267.500, 282.000],
  ["M9", 17.500, 318.000],
  ["M9", 17.500, 320.000],
  ["M9", 17.500, 322.000],
  ["M9", 17.500, 324.000],
  ["M9", 17.500, 326.000],
  ["M9", 17.500, 328.000],
  ["M9", 17.500, 330.000],
  ["M9", 17.500, 332.000],
  ["M9", 67.500, 318.000],
  ["M9", 67.500, 320.000],
  ["M9", 67.500, 322.000],
  ["M9", 67.500, 324.000],
  ["M9", 67.500, 326.000],
  ["M9", 67.500, 328.000],
  ["M9", 67.500, 330.000],
  ["M9", 67.500, 332.000],
  ["M9", 117.500, 318.000],
  ["M9", 117.500, 320.000],
  ["M9", 117.500, 322.000],
  ["M9", 117.500, 324.000],
  ["M9", 117.500, 326.000],
  ["M9", 117.500, 328.000],
  ["M9", 117.500, 330.000],
  ["M9", 117.500, 332.000],
  ["M9", 167.500, 318.000],
  ["M9", 167.500, 320.000],
  ["M9", 167.500, 322.000],
  ["M9", 167.500, 324.000],
  ["M9", 167.500, 326.000],
  ["M9", 167.500, 328.000],
  ["M9", 167.500, 330.000],
  ["M9", 167.500, 332.000],
  ["M9", 217.500, 318.000],
  ["M9", 217.500, 320.000],
  ["M9", 217.500, 322.000],
  ["M9", 217.500, 324.000],
  ["M9", 217.500, 326.000],
  ["M9", 217.500, 328.000],
  ["M9", 217.500, 330.000],
  ["M9", 217.500, 332.000],
  ["M9", 267.500, 318.000],
  ["M9", 267.500, 320.000],
  ["M9", 267.500, 322.000],
  ["M9", 267.500, 324.000],
  ["M9", 267.500, 326.000],
  ["M9", 267.500, 328.000],
  ["M9", 267.500, 330.000],
  ["M9", 267.500, 332.000]
]
sources.VSS = [
  ["M9", 55.000, 43.000],
  ["M9", 55.000, 45.000],
  ["M9", 55.000, 47.000],
  ["M9", 55.000, 49.000],
  ["M9", 55.000, 51.000],
  ["M9", 55.000, 53.000],
  ["M9", 55.000, 55.000],
  ["M9", 55.000, 57.000],
  ["M9", 105.000, 43.000],
  ["M9", 105.000, 45.000],
  ["M9", 105.000, 47.000],
  ["M9", 105.000, 49.000],
  ["M9", 105.000, 51.000],
  ["M9", 105.000, 53.000],
  ["M9", 105.000, 55.000],
  ["M9", 105.000, 57.000],
  ["M9", 155.000, 43.000],
  ["M9", 155.000, 45.000],
  ["M9", 155.000, 47.000],
  ["M9", 155.000, 49.000],
  ["M9", 155.000, 51.000],
  ["M9", 155.000, 53.000],
  ["M9", 155.000, 55.000],
  ["M9", 155.000, 57.000],
  ["M9", 205.000, 43.000],
  ["M9", 205.000, 45.000],
  ["M9", 205.000, 47.000],
  ["M9", 205.000, 49.000],
  ["M9", 205.000, 51.000],
  ["M9", 205.000, 53.000],
  ["M9", 205.000, 55.000],
  ["M9", 205.000, 57.000],
  ["M9", 255.000, 43.000],
  ["M9", 255.000, 45.000],
  ["M9", 255.000, 47.000],
  ["M9", 255.000, 49.000],
  ["M9", 255.000, 51.000],
  ["M9", 255.000, 53.000],
  ["M9", 255.000, 55.000],
  ["M9", 255.000, 57.000],
  ["M9", 55.000, 93.000],
  ["M9", 55.000, 95.000],
  ["M9", 55.000, 97.000],
  ["M9", 55.000, 99.000],
  ["M9", 55.000, 101.000],
  ["M9", 55.000, 103.000],
  ["M9", 55.000, 105.000],
  ["M9", 55.000, 107.000],
  ["M9", 105.000, 93.000],
  ["M9", 105.000, 95.000],
  ["M9", 105.000, 97.000],
  ["M9", 105.000, 99.000],
  ["M9", 105.000, 101.000],
  ["M9", 105.000, 103.000],
  ["M9", 105.000, 105.000],
  ["M9", 105.000, 107.000],
  ["M9", 155.000, 93.000],
  ["M9", 155.000, 95.000],
  ["M9", 155.000, 97.000],
  ["M9", 155.000, 99.000],
  ["M9", 155.000, 101.000],
  ["M9", 155.000, 103.000],
  ["M9", 155.000, 105.000],
  ["M9", 155.000, 107.000],
  ["M9", 205.000, 93.000],
  ["M9", 205.000, 95.000],
  ["M9", 205.000, 97.000],
  ["M9", 205.000, 99.000],
  ["M9", 205.000, 101.000],
  ["M9", 205.000, 103.000],
  ["M9", 205.000, 105.000],
  ["M9", 205.000, 107.000],
  ["M9", 255.000, 93.000],
  ["M9", 255.000, 95.000],
  ["M9", 255.000, 97.000],
  ["M9", 255.000, 99.000],
  ["M9", 255.000, 101.000],
  ["M9", 255.000, 103.000],
  ["M9", 255.000, 105.000],
  ["M9", 255.000, 107.000],
  ["M9", 55.000, 143.000],
  ["M9", 55.000, 145.000],
  ["M9", 55.000, 147.000],
  ["M9", 55.000, 149.000],
  ["M9", 55.000, 151.000],
  ["M9", 55.000, 153.000],
  ["M9", 55.000, 155.000],
  ["M9", 55.000, 157.000],
  ["M9", 105.000, 143.000],
  ["M9", 105.000, 145.000],
  ["M9", 105.000, 147.000],
  ["M9", 105.000, 149.000],
  ["M9", 105.000, 151.000],
  ["M9", 105.000, 153.000],
  ["M9", 105.000, 155.000],
  ["M9", 105.000, 157.000],
  ["M9", 155.000, 143.000],
  ["M9", 155.000, 145.000],
  ["M9", 155.000, 147.000],
  ["M9", 155.000, 149.000],
  ["M9", 155.000, 151.000],
  ["M9", 155.000, 153.000],
  ["M9", 155.000, 155.000],
  ["M9", 155.000, 157.000],
  ["M9", 205.000, 143.000],
  ["M9", 205.000, 145.000],
  ["M9", 205.000, 147.000],
  ["M9", 205.000, 149.000],
  ["M9", 205.000, 151.000],
  ["M9", 205.000, 153.000],
  ["M9", 205.000, 155.000],
  ["M9", 205.000, 157.000],
  ["M9", 255.000, 143.000],
  ["M9", 255.000, 145.000],
  ["M9", 255.000, 147.000],
  ["M9", 255.000, 149.000],
  ["M9", 255.000, 151.000],
  ["M9", 255.000, 153.000],
  ["M9", 255.000, 155.000],
  ["M9", 255.000, 157.000],
  ["M9", 55.000, 193.000],
  ["M9", 55.000, 195.000],
  ["M9", 55.000, 197.000],
  ["M9", 55.000, 199.000],
  ["M9", 55.000, 201.000],
  ["M9", 55.000, 203.000],
  ["M9", 55.000, 205.000],
  ["M9", 55.000, 207.000],
  ["M9", 105.000, 193.000],
  ["M9", 105.000, 195.000],
  ["M9", 105.000, 197.000],
  ["M9", 105.000, 199.000],
  ["M9", 105.000, 201.000],
  ["M9", 105.000, 203.000],
  ["M9", 105.000, 205.000],
  ["M9", 105.000, 207.000],
  ["M9", 155.000, 193.000],
  ["M9", 155.000, 195.000],
  ["M9", 155.000, 197.000],
  ["M9", 155.000, 199.000],
  ["M9", 155.000, 201.000],
  ["M9", 155.000, 203.000],
  ["M9", 155.000, 205.000],
  ["M9", 155.000, 207.000],
  ["M9", 205.000, 193.000],
  ["M9", 205.000, 195.000],
  ["M9", 205.000, 197.000],
  ["M9", 205.000, 199.000],
  ["M9", 205.000, 201.000],
  ["M9", 205.000, 203.000],
  ["M9", 205.000, 205.000],
  ["M9", 205.000, 207.000],
  ["M9", 255.000, 193.000],
  ["M9", 255.000, 195.000],
  ["M9", 255.000, 197.000],
  ["M9", 255.000, 199.000],
  ["M9", 255.000, 201.000],
  ["M9", 255.000, 203.000],
  ["M9", 255.000, 205.000],
  ["M9", 255.000, 207.000],
  ["M9", 55.000, 243.000],
  ["M9", 55.000, 245.000],
  ["M9", 55.000, 247.000],
  ["M9", 55.000, 249.000],
  ["M9", 55.000, 251.000],
  ["M9", 55.000, 253.000],
  ["M9", 55.000, 255.000],
  ["M9", 55.000, 257.000],
  ["M9", 105.000, 243.000],
  ["M9", 105.000, 245.000],
  ["M9", 105.000, 247.000],
  ["M9", 105.000, 249.000],
  ["M9", 105.000, 251.000],
  ["M9", 105.000, 253.000],
  ["M9", 105.000, 255.000],
  ["M9", 105.000, 257.000],
  ["M9", 155.000, 243.000],
  ["M9", 155.000, 245.000],
  ["M9", 155.000, 247.000],
  ["M9", 155.000, 249.000],
  ["M9", 155.000, 251.000],
  ["M9", 155.000, 253.000],
  ["M9", 155.000, 255.000],
  ["M9", 155.000, 257.000],
  ["M9", 205.000, 243.000],
  ["M9", 205.000, 245.000],
  ["M9", 205.000, 247.000],
  ["M9", 205.000, 249.000],
  ["M9", 205.000, 251.000],
  ["M9", 205.000, 253.000],
  ["M9", 205.000, 255.000],
  ["M9", 205.000, 257.000],
  ["M9", 255.000, 243.000],
  ["M9", 255.000, 245.000],
  ["M9", 255.000, 247.000],
  ["M9", 255.000, 249.000],
  ["M9", 255.000, 251.000],
  ["M9", 255.000, 253.000],
  ["M9", 255.000, 255.000],
  ["M9", 255.000, 257.000],
  ["M9", 55.000, 293.000],
  ["M9", 55.000, 295.000],
  ["M9", 55.000, 297.000],
  ["M9", 55.000, 299.000],
  ["M9", 55.000, 301.000],
  ["M9", 55.000, 303.000],
  ["M9", 55.000, 305.000],
  ["M9", 55.000, 307.000],
  ["M9", 105.000, 293.000],
  ["M9", 105.000, 295.000],
  ["M9", 105.000, 297.000],
  ["M9", 105.000, 299.000],
  ["M9", 105.000, 301.000],
  ["M9", 105.000, 303.000],
  ["M9", 105.000, 305.000],
  ["M9", 105.000, 307.000],
  ["M9", 155.000, 293.000],
  ["M9", 155.000, 295.000],
  ["M9", 155.000, 297.000],
  ["M9", 155.000, 299.000],
  ["M9", 155.000, 301.000],
  ["M9", 155.000, 303.000],
  ["M9", 155.000, 305.000],
  ["M9", 155.000, 307.000],
  ["M9", 205.000, 293.000],
  ["M9", 205.000, 295.000],
  ["M9", 205.000, 297.000],
  ["M9", 205.000, 299.000],
  ["M9", 205.000, 301.000],
  ["M9", 205.000, 303.000],
  ["M9", 205.000, 305.000],
  ["M9", 205.000, 307.000],
  ["M9", 255.000, 293.000],
  ["M9", 255.000, 295.000],
  ["M9", 255.000, 297.000],
  ["M9", 255.000, 299.000],
  ["M9", 255.000, 301.000],
  ["M9", 255.000, 303.000],
  ["M9", 255.000, 305.000],
  ["M9", 255.000, 307.000]
]
