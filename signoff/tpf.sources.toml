# Written by flow/tpf/bumps.tcl from the top's power grid: do not edit.
[power]
sources.VDD = [
  ["M9", 22.875, 18.000],
  ["M9", 22.875, 20.000],
  ["M9", 22.875, 22.000],
  ["M9", 22.875, 24.000],
  ["M9", 22.875, 26.000],
  ["M9", 22.875, 28.000],
  ["M9", 22.875, 30.000],
  ["M9", 22.875, 32.000],
  ["M9", 29.125, 18.000],
  ["M9", 29.125, 20.000],
  ["M9", 29.125, 22.000],
  ["M9", 29.125, 24.000],
  ["M9", 29.125, 26.000],
  ["M9", 29.125, 28.000],
  ["M9", 29.125, 30.000],
  ["M9", 29.125, 32.000],
  ["M9", 72.875, 18.000],
  ["M9", 72.875, 20.000],
  ["M9", 72.875, 22.000],
  ["M9", 72.875, 24.000],
  ["M9", 72.875, 26.000],
  ["M9", 72.875, 28.000],
  ["M9", 72.875, 30.000],
  ["M9", 72.875, 32.000],
  ["M9", 79.125, 18.000],
  ["M9", 79.125, 20.000],
  ["M9", 79.125, 22.000],
  ["M9", 79.125, 24.000],
  ["M9", 79.125, 26.000],
  ["M9", 79.125, 28.000],
  ["M9", 79.125, 30.000],
  ["M9", 79.125, 32.000],
  ["M9", 122.875, 18.000],
  ["M9", 122.875, 20.000],
  ["M9", 122.875, 22.000],
  ["M9", 122.875, 24.000],
  ["M9", 122.875, 26.000],
  ["M9", 122.875, 28.000],
  ["M9", 122.875, 30.000],
  ["M9", 122.875, 32.000],
  ["M9", 129.125, 18.000],
  ["M9", 129.125, 20.000],
  ["M9", 129.125, 22.000],
  ["M9", 129.125, 24.000],
  ["M9", 129.125, 26.000],
  ["M9", 129.125, 28.000],
  ["M9", 129.125, 30.000],
  ["M9", 129.125, 32.000],
  ["M9", 172.875, 18.000],
  ["M9", 172.875, 20.000],
  ["M9", 172.875, 22.000],
  ["M9", 172.875, 24.000],
  ["M9", 172.875, 26.000],
  ["M9", 172.875, 28.000],
  ["M9", 172.875, 30.000],
  ["M9", 172.875, 32.000],
  ["M9", 179.125, 18.000],
  ["M9", 179.125, 20.000],
  ["M9", 179.125, 22.000],
  ["M9", 179.125, 24.000],
  ["M9", 179.125, 26.000],
  ["M9", 179.125, 28.000],
  ["M9", 179.125, 30.000],
  ["M9", 179.125, 32.000],
  ["M9", 222.875, 18.000],
  ["M9", 222.875, 20.000],
  ["M9", 222.875, 22.000],
  ["M9", 222.875, 24.000],
  ["M9", 222.875, 26.000],
  ["M9", 222.875, 28.000],
  ["M9", 222.875, 30.000],
  ["M9", 222.875, 32.000],
  ["M9", 229.125, 18.000],
  ["M9", 229.125, 20.000],
  ["M9", 229.125, 22.000],
  ["M9", 229.125, 24.000],
  ["M9", 229.125, 26.000],
  ["M9", 229.125, 28.000],
  ["M9", 229.125, 30.000],
  ["M9", 229.125, 32.000],
  ["M9", 272.875, 18.000],
  ["M9", 272.875, 20.000],
  ["M9", 272.875, 22.000],
  ["M9", 272.875, 24.000],
  ["M9", 272.875, 26.000],
  ["M9", 272.875, 28.000],
  ["M9", 272.875, 30.000],
  ["M9", 272.875, 32.000],
  ["M9", 279.125, 18.000],
  ["M9", 279.125, 20.000],
  ["M9", 279.125, 22.000],
  ["M9", 279.125, 24.000],
  ["M9", 279.125, 26.000],
  ["M9", 279.125, 28.000],
  ["M9", 279.125, 30.000],
  ["M9", 279.125, 32.000],
  ["M9", 22.875, 68.000],
  ["M9", 22.875, 70.000],
  ["M9", 22.875, 72.000],
  ["M9", 22.875, 74.000],
  ["M9", 22.875, 76.000],
  ["M9", 22.875, 78.000],
  ["M9", 22.875, 80.000],
  ["M9", 22.875, 82.000],
  ["M9", 29.125, 68.000],
  ["M9", 29.125, 70.000],
  ["M9", 29.125, 72.000],
  ["M9", 29.125, 74.000],
  ["M9", 29.125, 76.000],
  ["M9", 29.125, 78.000],
  ["M9", 29.125, 80.000],
  ["M9", 29.125, 82.000],
  ["M9", 72.875, 68.000],
  ["M9", 72.875, 70.000],
  ["M9", 72.875, 72.000],
  ["M9", 72.875, 74.000],
  ["M9", 72.875, 76.000],
  ["M9", 72.875, 78.000],
  ["M9", 72.875, 80.000],
  ["M9", 72.875, 82.000],
  ["M9", 79.125, 68.000],
  ["M9", 79.125, 70.000],
  ["M9", 79.125, 72.000],
  ["M9", 79.125, 74.000],
  ["M9", 79.125, 76.000],
  ["M9", 79.125, 78.000],
  ["M9", 79.125, 80.000],
  ["M9", 79.125, 82.000],
  ["M9", 122.875, 68.000],
  ["M9", 122.875, 70.000],
  ["M9", 122.875, 72.000],
  ["M9", 122.875, 74.000],
  ["M9", 122.875, 76.000],
  ["M9", 122.875, 78.000],
  ["M9", 122.875, 80.000],
  ["M9", 122.875, 82.000],
  ["M9", 129.125, 68.000],
  ["M9", 129.125, 70.000],
  ["M9", 129.125, 72.000],
  ["M9", 129.125, 74.000],
  ["M9", 129.125, 76.000],
  ["M9", 129.125, 78.000],
  ["M9", 129.125, 80.000],
  ["M9", 129.125, 82.000],
  ["M9", 172.875, 68.000],
  ["M9", 172.875, 70.000],
  ["M9", 172.875, 72.000],
  ["M9", 172.875, 74.000],
  ["M9", 172.875, 76.000],
  ["M9", 172.875, 78.000],
  ["M9", 172.875, 80.000],
  ["M9", 172.875, 82.000],
  ["M9", 179.125, 68.000],
  ["M9", 179.125, 70.000],
  ["M9", 179.125, 72.000],
  ["M9", 179.125, 74.000],
  ["M9", 179.125, 76.000],
  ["M9", 179.125, 78.000],
  ["M9", 179.125, 80.000],
  ["M9", 179.125, 82.000],
  ["M9", 222.875, 68.000],
  ["M9", 222.875, 70.000],
  ["M9", 222.875, 72.000],
  ["M9", 222.875, 74.000],
  ["M9", 222.875, 76.000],
  ["M9", 222.875, 78.000],
  ["M9", 222.875, 80.000],
  ["M9", 222.875, 82.000],
  ["M9", 229.125, 68.000],
  ["M9", 229.125, 70.000],
  ["M9", 229.125, 72.000],
  ["M9", 229.125, 74.000],
  ["M9", 229.125, 76.000],
  ["M9", 229.125, 78.000],
  ["M9", 229.125, 80.000],
  ["M9", 229.125, 82.000],
  ["M9", 272.875, 68.000],
  ["M9", 272.875, 70.000],
  ["M9", 272.875, 72.000],
  ["M9", 272.875, 74.000],
  ["M9", 272.875, 76.000],
  ["M9", 272.875, 78.000],
  ["M9", 272.875, 80.000],
  ["M9", 272.875, 82.000],
  ["M9", 279.125, 68.000],
  ["M9", 279.125, 70.000],
  ["M9", 279.125, 72.000],
  ["M9", 279.125, 74.000],
  ["M9", 279.125, 76.000],
  ["M9", 279.125, 78.000],
  ["M9", 279.125, 80.000],
  ["M9", 279.125, 82.000],
  ["M9", 22.875, 118.000],
  ["M9", 22.875, 120.000],
  ["M9", 22.875, 122.000],
  ["M9", 22.875, 124.000],
  ["M9", 22.875, 126.000],
  ["M9", 22.875, 128.000],
  ["M9", 22.875, 130.000],
  ["M9", 22.875, 132.000],
  ["M9", 29.125, 118.000],
  ["M9", 29.125, 120.000],
  ["M9", 29.125, 122.000],
  ["M9", 29.125, 124.000],
  ["M9", 29.125, 126.000],
  ["M9", 29.125, 128.000],
  ["M9", 29.125, 130.000],
  ["M9", 29.125, 132.000],
  ["M9", 72.875, 118.000],
  ["M9", 72.875, 120.000],
  ["M9", 72.875, 122.000],
  ["M9", 72.875, 124.000],
  ["M9", 72.875, 126.000],
  ["M9", 72.875, 128.000],
  ["M9", 72.875, 130.000],
  ["M9", 72.875, 132.000],
  ["M9", 79.125, 118.000],
  ["M9", 79.125, 120.000],
  ["M9", 79.125, 122.000],
  ["M9", 79.125, 124.000],
  ["M9", 79.125, 126.000],
  ["M9", 79.125, 128.000],
  ["M9", 79.125, 130.000],
  ["M9", 79.125, 132.000],
  ["M9", 122.875, 118.000],
  ["M9", 122.875, 120.000],
  ["M9", 122.875, 122.000],
  ["M9", 122.875, 124.000],
  ["M9", 122.875, 126.000],
  ["M9", 122.875, 128.000],
  ["M9", 122.875, 130.000],
  ["M9", 122.875, 132.000],
  ["M9", 129.125, 118.000],
  ["M9", 129.125, 120.000],
  ["M9", 129.125, 122.000],
  ["M9", 129.125, 124.000],
  ["M9", 129.125, 126.000],
  ["M9", 129.125, 128.000],
  ["M9", 129.125, 130.000],
  ["M9", 129.125, 132.000],
  ["M9", 172.875, 118.000],
  ["M9", 172.875, 120.000],
  ["M9", 172.875, 122.000],
  ["M9", 172.875, 124.000],
  ["M9", 172.875, 126.000],
  ["M9", 172.875, 128.000],
  ["M9", 172.875, 130.000],
  ["M9", 172.875, 132.000],
  ["M9", 179.125, 118.000],
  ["M9", 179.125, 120.000],
  ["M9", 179.125, 122.000],
  ["M9", 179.125, 124.000],
  ["M9", 179.125, 126.000],
  ["M9", 179.125, 128.000],
  ["M9", 179.125, 130.000],
  ["M9", 179.125, 132.000],
  ["M9", 222.875, 118.000],
  ["M9", 222.875, 120.000],
  ["M9", 222.875, 122.000],
  ["M9", 222.875, 124.000],
  ["M9", 222.875, 126.000],
  ["M9", 222.875, 128.000],
  ["M9", 222.875, 130.000],
  ["M9", 222.875, 132.000],
  ["M9", 229.125, 118.000],
  ["M9", 229.125, 120.000],
  ["M9", 229.125, 122.000],
  ["M9", 229.125, 124.000],
  ["M9", 229.125, 126.000],
  ["M9", 229.125, 128.000],
  ["M9", 229.125, 130.000],
  ["M9", 229.125, 132.000],
  ["M9", 272.875, 118.000],
  ["M9", 272.875, 120.000],
  ["M9", 272.875, 122.000],
  ["M9", 272.875, 124.000],
  ["M9", 272.875, 126.000],
  ["M9", 272.875, 128.000],
  ["M9", 272.875, 130.000],
  ["M9", 272.875, 132.000],
  ["M9", 279.125, 118.000],
  ["M9", 279.125, 120.000],
  ["M9", 279.125, 122.000],
  ["M9", 279.125, 124.000],
  ["M9", 279.125, 126.000],
  ["M9", 279.125, 128.000],
  ["M9", 279.125, 130.000],
  ["M9", 279.125, 132.000],
  ["M9", 22.875, 168.000],
  ["M9", 22.875, 170.000],
  ["M9", 22.875, 172.000],
  ["M9", 22.875, 174.000],
  ["M9", 22.875, 176.000],
  ["M9", 22.875, 178.000],
  ["M9", 22.875, 180.000],
  ["M9", 22.875, 182.000],
  ["M9", 29.125, 168.000],
  ["M9", 29.125, 170.000],
  ["M9", 29.125, 172.000],
  ["M9", 29.125, 174.000],
  ["M9", 29.125, 176.000],
  ["M9", 29.125, 178.000],
  ["M9", 29.125, 180.000],
  ["M9", 29.125, 182.000],
  ["M9", 72.875, 168.000],
  ["M9", 72.875, 170.000],
  ["M9", 72.875, 172.000],
  ["M9", 72.875, 174.000],
  ["M9", 72.875, 176.000],
  ["M9", 72.875, 178.000],
  ["M9", 72.875, 180.000],
  ["M9", 72.875, 182.000],
  ["M9", 79.125, 168.000],
  ["M9", 79.125, 170.000],
  ["M9", 79.125, 172.000],
  ["M9", 79.125, 174.000],
  ["M9", 79.125, 176.000],
  ["M9", 79.125, 178.000],
  ["M9", 79.125, 180.000],
  ["M9", 79.125, 182.000],
  ["M9", 122.875, 168.000],
  ["M9", 122.875, 170.000],
  ["M9", 122.875, 172.000],
  ["M9", 122.875, 174.000],
  ["M9", 122.875, 176.000],
  ["M9", 122.875, 178.000],
  ["M9", 122.875, 180.000],
  ["M9", 122.875, 182.000],
  ["M9", 129.125, 168.000],
  ["M9", 129.125, 170.000],
  ["M9", 129.125, 172.000],
  ["M9", 129.125, 174.000],
  ["M9", 129.125, 176.000],
  ["M9", 129.125, 178.000],
  ["M9", 129.125, 180.000],
  ["M9", 129.125, 182.000],
  ["M9", 172.875, 168.000],
  ["M9", 172.875, 170.000],
  ["M9", 172.875, 172.000],
  ["M9", 172.875, 174.000],
  ["M9", 172.875, 176.000],
  ["M9", 172.875, 178.000],
  ["M9", 172.875, 180.000],
  ["M9", 172.875, 182.000],
  ["M9", 179.125, 168.000],
  ["M9", 179.125, 170.000],
  ["M9", 179.125, 172.000],
  ["M9", 179.125, 174.000],
  ["M9", 179.125, 176.000],
  ["M9", 179.125, 178.000],
  ["M9", 179.125, 180.000],
  ["M9", 179.125, 182.000],
  ["M9", 222.875, 168.000],
  ["M9", 222.875, 170.000],
  ["M9", 222.875, 172.000],
  ["M9", 222.875, 174.000],
  ["M9", 222.875, 176.000],
  ["M9", 222.875, 178.000],
  ["M9", 222.875, 180.000],
  ["M9", 222.875, 182.000],
  ["M9", 229.125, 168.000],
  ["M9", 229.125, 170.000],
  ["M9", 229.125, 172.000],
  ["M9", 229.125, 174.000],
  ["M9", 229.125, 176.000],
  ["M9", 229.125, 178.000],
  ["M9", 229.125, 180.000],
  ["M9", 229.125, 182.000],
  ["M9", 272.875, 168.000],
  ["M9", 272.875, 170.000],
  ["M9", 272.875, 172.000],
  ["M9", 272.875, 174.000],
  ["M9", 272.875, 176.000],
  ["M9", 272.875, 178.000],
  ["M9", 272.875, 180.000],
  ["M9", 272.875, 182.000],
  ["M9", 279.125, 168.000],
  ["M9", 279.125, 170.000],
  ["M9", 279.125, 172.000],
  ["M9", 279.125, 174.000],
  ["M9", 279.125, 176.000],
  ["M9", 279.125, 178.000],
  ["M9", 279.125, 180.000],
  ["M9", 279.125, 182.000],
  ["M9", 22.875, 218.000],
  ["M9", 22.875, 220.000],
  ["M9", 22.875, 222.000],
  ["M9", 22.875, 224.000],
  ["M9", 22.875, 226.000],
  ["M9", 22.875, 228.000],
  ["M9", 22.875, 230.000],
  ["M9", 22.875, 232.000],
  ["M9", 29.125, 218.000],
  ["M9", 29.125, 220.000],
  ["M9", 29.125, 222.000],
  ["M9", 29.125, 224.000],
  ["M9", 29.125, 226.000],
  ["M9", 29.125, 228.000],
  ["M9", 29.125, 230.000],
  ["M9", 29.125, 232.000],
  ["M9", 72.875, 218.000],
  ["M9", 72.875, 220.000],
  ["M9", 72.875, 222.000],
  ["M9", 72.875, 224.000],
  ["M9", 72.875, 226.000],
  ["M9", 72.875, 228.000],
  ["M9", 72.875, 230.000],
  ["M9", 72.875, 232.000],
  ["M9", 79.125, 218.000],
  ["M9", 79.125, 220.000],
  ["M9", 79.125, 222.000],
  ["M9", 79.125, 224.000],
  ["M9", 79.125, 226.000],
  ["M9", 79.125, 228.000],
  ["M9", 79.125, 230.000],
  ["M9", 79.125, 232.000],
  ["M9", 122.875, 218.000],
  ["M9", 122.875, 220.000],
  ["M9", 122.875, 222.000],
  ["M9", 122.875, 224.000],
  ["M9", 122.875, 226.000],
  ["M9", 122.875, 228.000],
  ["M9", 122.875, 230.000],
  ["M9", 122.875, 232.000],
  ["M9", 129.125, 218.000],
  ["M9", 129.125, 220.000],
  ["M9", 129.125, 222.000],
  ["M9", 129.125, 224.000],
  ["M9", 129.125, 226.000],
  ["M9", 129.125, 228.000],
  ["M9", 129.125, 230.000],
  ["M9", 129.125, 232.000],
  ["M9", 172.875, 218.000],
  ["M9", 172.875, 220.000],
  ["M9", 172.875, 222.000],
  ["M9", 172.875, 224.000],
  ["M9", 172.875, 226.000],
  ["M9", 172.875, 228.000],
  ["M9", 172.875, 230.000],
  ["M9", 172.875, 232.000],
  ["M9", 179.125, 218.000],
  ["M9", 179.125, 220.000],
  ["M9", 179.125, 222.000],
  ["M9", 179.125, 224.000],
  ["M9", 179.125, 226.000],
  ["M9", 179.125, 228.000],
  ["M9", 179.125, 230.000],
  ["M9", 179.125, 232.000],
  ["M9", 222.875, 218.000],
  ["M9", 222.875, 220.000],
  ["M9", 222.875, 222.000],
  ["M9", 222.875, 224.000],
  ["M9", 222.875, 226.000],
  ["M9", 222.875, 228.000],
  ["M9", 222.875, 230.000],
  ["M9", 222.875, 232.000],
  ["M9", 229.125, 218.000],
  ["M9", 229.125, 220.000],
  ["M9", 229.125, 222.000],
  ["M9", 229.125, 224.000],
  ["M9", 229.125, 226.000],
  ["M9", 229.125, 228.000],
  ["M9", 229.125, 230.000],
  ["M9", 229.125, 232.000],
  ["M9", 272.875, 218.000],
  ["M9", 272.875, 220.000],
  ["M9", 272.875, 222.000],
  ["M9", 272.875, 224.000],
  ["M9", 272.875, 226.000],
  ["M9", 272.875, 228.000],
  ["M9", 272.875, 230.000],
  ["M9", 272.875, 232.000],
  ["M9", 279.125, 218.000],
  ["M9", 279.125, 220.000],
  ["M9", 279.125, 222.000],
  ["M9", 279.125, 224.000],
  ["M9", 279.125, 226.000],
  ["M9", 279.125, 228.000],
  ["M9", 279.125, 230.000],
  ["M9", 279.125, 232.000],
  ["M9", 22.875, 268.000],
  ["M9", 22.875, 270.000],
  ["M9", 22.875, 272.000],
  ["M9", 22.875, 274.000],
  ["M9", 22.875, 276.000],
  ["M9", 22.875, 278.000],
  ["M9", 22.875, 280.000],
  ["M9", 22.875, 282.000],
  ["M9", 29.125, 268.000],
  ["M9", 29.125, 270.000],
  ["M9", 29.125, 272.000],
  ["M9", 29.125, 274.000],
  ["M9", 29.125, 276.000],
  ["M9", 29.125, 278.000],
  ["M9", 29.125, 280.000],
  ["M9", 29.125, 282.000],
  ["M9", 72.875, 268.000],
  ["M9", 72.875, 270.000],
  ["M9", 72.875, 272.000],
  ["M9", 72.875, 274.000],
  ["M9", 72.875, 276.000],
  ["M9", 72.875, 278.000],
  ["M9", 72.875, 280.000],
  ["M9", 72.875, 282.000],
  ["M9", 79.125, 268.000],
  ["M9", 79.125, 270.000],
  ["M9", 79.125, 272.000],
  ["M9", 79.125, 274.000],
  ["M9", 79.125, 276.000],
  ["M9", 79.125, 278.000],
  ["M9", 79.125, 280.000],
  ["M9", 79.125, 282.000],
  ["M9", 122.875, 268.000],
  ["M9", 122.875, 270.000],
  ["M9", 122.875, 272.000],
  ["M9", 122.875, 274.000],
  ["M9", 122.875, 276.000],
  ["M9", 122.875, 278.000],
  ["M9", 122.875, 280.000],
  ["M9", 122.875, 282.000],
  ["M9", 129.125, 268.000],
  ["M9", 129.125, 270.000],
  ["M9", 129.125, 272.000],
  ["M9", 129.125, 274.000],
  ["M9", 129.125, 276.000],
  ["M9", 129.125, 278.000],
  ["M9", 129.125, 280.000],
  ["M9", 129.125, 282.000],
  ["M9", 172.875, 268.000],
  ["M9", 172.875, 270.000],
  ["M9", 172.875, 272.000],
  ["M9", 172.875, 274.000],
  ["M9", 172.875, 276.000],
  ["M9", 172.875, 278.000],
  ["M9", 172.875, 280.000],
  ["M9", 172.875, 282.000],
  ["M9", 179.125, 268.000],
  ["M9", 179.125, 270.000],
  ["M9", 179.125, 272.000],
  ["M9", 179.125, 274.000],
  ["M9", 179.125, 276.000],
  ["M9", 179.125, 278.000],
  ["M9", 179.125, 280.000],
  ["M9", 179.125, 282.000],
  ["M9", 222.875, 268.000],
  ["M9", 222.875, 270.000],
  ["M9", 222.875, 272.000],
  ["M9", 222.875, 274.000],
  ["M9", 222.875, 276.000],
  ["M9", 222.875, 278.000],
  ["M9", 222.875, 280.000],
  ["M9", 222.875, 282.000],
  ["M9", 229.125, 268.000],
  ["M9", 229.125, 270.000],
  ["M9", 229.125, 272.000],
  ["M9", 229.125, 274.000],
  ["M9", 229.125, 276.000],
  ["M9", 229.125, 278.000],
  ["M9", 229.125, 280.000],
  ["M9", 229.125, 282.000],
  ["M9", 272.875, 268.000],
  ["M9", 272.875, 270.000],
  ["M9", 272.875, 272.000],
  ["M9", 272.875, 274.000],
  ["M9", 272.875, 276.000],
  ["M9", 272.875, 278.000],
  ["M9", 272.875, 280.000],
  ["M9", 272.875, 282.000],
  ["M9", 279.125, 268.000],
  ["M9", 279.125, 270.000],
  ["M9", 279.125, 272.000],
  ["M9", 279.125, 274.000],
  ["M9", 279.125, 276.000],
  ["M9", 279.125, 278.000],
  ["M9", 279.125, 280.000],
  ["M9", 279.125, 282.000],
  ["M9", 22.875, 318.000],
  ["M9", 22.875, 320.000],
  ["M9", 22.875, 322.000],
  ["M9", 22.875, 324.000],
  ["M9", 22.875, 326.000],
  ["M9", 22.875, 328.000],
  ["M9", 22.875, 330.000],
  ["M9", 22.875, 332.000],
  ["M9", 29.125, 318.000],
  ["M9", 29.125, 320.000],
  ["M9", 29.125, 322.000],
  ["M9", 29.125, 324.000],
  ["M9", 29.125, 326.000],
  ["M9", 29.125, 328.000],
  ["M9", 29.125, 330.000],
  ["M9", 29.125, 332.000],
  ["M9", 72.875, 318.000],
  ["M9", 72.875, 320.000],
  ["M9", 72.875, 322.000],
  ["M9", 72.875, 324.000],
  ["M9", 72.875, 326.000],
  ["M9", 72.875, 328.000],
  ["M9", 72.875, 330.000],
  ["M9", 72.875, 332.000],
  ["M9", 79.125, 318.000],
  ["M9", 79.125, 320.000],
  ["M9", 79.125, 322.000],
  ["M9", 79.125, 324.000],
  ["M9", 79.125, 326.000],
  ["M9", 79.125, 328.000],
  ["M9", 79.125, 330.000],
  ["M9", 79.125, 332.000],
  ["M9", 122.875, 318.000],
  ["M9", 122.875, 320.000],
  ["M9", 122.875, 322.000],
  ["M9", 122.875, 324.000],
  ["M9", 122.875, 326.000],
  ["M9", 122.875, 328.000],
  ["M9", 122.875, 330.000],
  ["M9", 122.875, 332.000],
  ["M9", 129.125, 318.000],
  ["M9", 129.125, 320.000],
  ["M9", 129.125, 322.000],
  ["M9", 129.125, 324.000],
  ["M9", 129.125, 326.000],
  ["M9", 129.125, 328.000],
  ["M9", 129.125, 330.000],
  ["M9", 129.125, 332.000],
  ["M9", 172.875, 318.000],
  ["M9", 172.875, 320.000],
  ["M9", 172.875, 322.000],
  ["M9", 172.875, 324.000],
  ["M9", 172.875, 326.000],
  ["M9", 172.875, 328.000],
  ["M9", 172.875, 330.000],
  ["M9", 172.875, 332.000],
  ["M9", 179.125, 318.000],
  ["M9", 179.125, 320.000],
  ["M9", 179.125, 322.000],
  ["M9", 179.125, 324.000],
  ["M9", 179.125, 326.000],
  ["M9", 179.125, 328.000],
  ["M9", 179.125, 330.000],
  ["M9", 179.125, 332.000],
  ["M9", 222.875, 318.000],
  ["M9", 222.875, 320.000],
  ["M9", 222.875, 322.000],
  ["M9", 222.875, 324.000],
  ["M9", 222.875, 326.000],
  ["M9", 222.875, 328.000],
  ["M9", 222.875, 330.000],
  ["M9", 222.875, 332.000],
  ["M9", 229.125, 318.000],
  ["M9", 229.125, 320.000],
  ["M9", 229.125, 322.000],
  ["M9", 229.125, 324.000],
  ["M9", 229.125, 326.000],
  ["M9", 229.125, 328.000],
  ["M9", 229.125, 330.000],
  ["M9", 229.125, 332.000],
  ["M9", 272.875, 318.000],
  ["M9", 272.875, 320.000],
  ["M9", 272.875, 322.000],
  ["M9", 272.875, 324.000],
  ["M9", 272.875, 326.000],
  ["M9", 272.875, 328.000],
  ["M9", 272.875, 330.000],
  ["M9", 272.875, 332.000],
  ["M9", 279.125, 318.000],
  ["M9", 279.125, 320.000],
  ["M9", 279.125, 322.000],
  ["M9", 279.125, 324.000],
  ["M9", 279.125, 326.000],
  ["M9", 279.125, 328.000],
  ["M9", 279.125, 330.000],
  ["M9", 279.125, 332.000]
]
sources.VSS = [
  ["M9", 44.750, 43.000],
  ["M9", 44.750, 45.000],
  ["M9", 44.750, 47.000],
  ["M9", 44.750, 49.000],
  ["M9", 44.750, 51.000],
  ["M9", 44.750, 53.000],
  ["M9", 44.750, 55.000],
  ["M9", 44.750, 57.000],
  ["M9", 51.000, 43.000],
  ["M9", 51.000, 45.000],
  ["M9", 51.000, 47.000],
  ["M9", 51.000, 49.000],
  ["M9", 51.000, 51.000],
  ["M9", 51.000, 53.000],
  ["M9", 51.000, 55.000],
  ["M9", 51.000, 57.000],
  ["M9", 94.750, 43.000],
  ["M9", 94.750, 45.000],
  ["M9", 94.750, 47.000],
  ["M9", 94.750, 49.000],
  ["M9", 94.750, 51.000],
  ["M9", 94.750, 53.000],
  ["M9", 94.750, 55.000],
  ["M9", 94.750, 57.000],
  ["M9", 101.000, 43.000],
  ["M9", 101.000, 45.000],
  ["M9", 101.000, 47.000],
  ["M9", 101.000, 49.000],
  ["M9", 101.000, 51.000],
  ["M9", 101.000, 53.000],
  ["M9", 101.000, 55.000],
  ["M9", 101.000, 57.000],
  ["M9", 144.750, 43.000],
  ["M9", 144.750, 45.000],
  ["M9", 144.750, 47.000],
  ["M9", 144.750, 49.000],
  ["M9", 144.750, 51.000],
  ["M9", 144.750, 53.000],
  ["M9", 144.750, 55.000],
  ["M9", 144.750, 57.000],
  ["M9", 151.000, 43.000],
  ["M9", 151.000, 45.000],
  ["M9", 151.000, 47.000],
  ["M9", 151.000, 49.000],
  ["M9", 151.000, 51.000],
  ["M9", 151.000, 53.000],
  ["M9", 151.000, 55.000],
  ["M9", 151.000, 57.000],
  ["M9", 194.750, 43.000],
  ["M9", 194.750, 45.000],
  ["M9", 194.750, 47.000],
  ["M9", 194.750, 49.000],
  ["M9", 194.750, 51.000],
  ["M9", 194.750, 53.000],
  ["M9", 194.750, 55.000],
  ["M9", 194.750, 57.000],
  ["M9", 201.000, 43.000],
  ["M9", 201.000, 45.000],
  ["M9", 201.000, 47.000],
  ["M9", 201.000, 49.000],
  ["M9", 201.000, 51.000],
  ["M9", 201.000, 53.000],
  ["M9", 201.000, 55.000],
  ["M9", 201.000, 57.000],
  ["M9", 244.750, 43.000],
  ["M9", 244.750, 45.000],
  ["M9", 244.750, 47.000],
  ["M9", 244.750, 49.000],
  ["M9", 244.750, 51.000],
  ["M9", 244.750, 53.000],
  ["M9", 244.750, 55.000],
  ["M9", 244.750, 57.000],
  ["M9", 251.000, 43.000],
  ["M9", 251.000, 45.000],
  ["M9", 251.000, 47.000],
  ["M9", 251.000, 49.000],
  ["M9", 251.000, 51.000],
  ["M9", 251.000, 53.000],
  ["M9", 251.000, 55.000],
  ["M9", 251.000, 57.000],
  ["M9", 44.750, 93.000],
  ["M9", 44.750, 95.000],
  ["M9", 44.750, 97.000],
  ["M9", 44.750, 99.000],
  ["M9", 44.750, 101.000],
  ["M9", 44.750, 103.000],
  ["M9", 44.750, 105.000],
  ["M9", 44.750, 107.000],
  ["M9", 51.000, 93.000],
  ["M9", 51.000, 95.000],
  ["M9", 51.000, 97.000],
  ["M9", 51.000, 99.000],
  ["M9", 51.000, 101.000],
  ["M9", 51.000, 103.000],
  ["M9", 51.000, 105.000],
  ["M9", 51.000, 107.000],
  ["M9", 94.750, 93.000],
  ["M9", 94.750, 95.000],
  ["M9", 94.750, 97.000],
  ["M9", 94.750, 99.000],
  ["M9", 94.750, 101.000],
  ["M9", 94.750, 103.000],
  ["M9", 94.750, 105.000],
  ["M9", 94.750, 107.000],
  ["M9", 101.000, 93.000],
  ["M9", 101.000, 95.000],
  ["M9", 101.000, 97.000],
  ["M9", 101.000, 99.000],
  ["M9", 101.000, 101.000],
  ["M9", 101.000, 103.000],
  ["M9", 101.000, 105.000],
  ["M9", 101.000, 107.000],
  ["M9", 144.750, 93.000],
  ["M9", 144.750, 95.000],
  ["M9", 144.750, 97.000],
  ["M9", 144.750, 99.000],
  ["M9", 144.750, 101.000],
  ["M9", 144.750, 103.000],
  ["M9", 144.750, 105.000],
  ["M9", 144.750, 107.000],
  ["M9", 151.000, 93.000],
  ["M9", 151.000, 95.000],
  ["M9", 151.000, 97.000],
  ["M9", 151.000, 99.000],
  ["M9", 151.000, 101.000],
  ["M9", 151.000, 103.000],
  ["M9", 151.000, 105.000],
  ["M9", 151.000, 107.000],
  ["M9", 194.750, 93.000],
  ["M9", 194.750, 95.000],
  ["M9", 194.750, 97.000],
  ["M9", 194.750, 99.000],
  ["M9", 194.750, 101.000],
  ["M9", 194.750, 103.000],
  ["M9", 194.750, 105.000],
  ["M9", 194.750, 107.000],
  ["M9", 201.000, 93.000],
  ["M9", 201.000, 95.000],
  ["M9", 201.000, 97.000],
  ["M9", 201.000, 99.000],
  ["M9", 201.000, 101.000],
  ["M9", 201.000, 103.000],
  ["M9", 201.000, 105.000],
  ["M9", 201.000, 107.000],
  ["M9", 244.750, 93.000],
  ["M9", 244.750, 95.000],
  ["M9", 244.750, 97.000],
  ["M9", 244.750, 99.000],
  ["M9", 244.750, 101.000],
  ["M9", 244.750, 103.000],
  ["M9", 244.750, 105.000],
  ["M9", 244.750, 107.000],
  ["M9", 251.000, 93.000],
  ["M9", 251.000, 95.000],
  ["M9", 251.000, 97.000],
  ["M9", 251.000, 99.000],
  ["M9", 251.000, 101.000],
  ["M9", 251.000, 103.000],
  ["M9", 251.000, 105.000],
  ["M9", 251.000, 107.000],
  ["M9", 44.750, 143.000],
  ["M9", 44.750, 145.000],
  ["M9", 44.750, 147.000],
  ["M9", 44.750, 149.000],
  ["M9", 44.750, 151.000],
  ["M9", 44.750, 153.000],
  ["M9", 44.750, 155.000],
  ["M9", 44.750, 157.000],
  ["M9", 51.000, 143.000],
  ["M9", 51.000, 145.000],
  ["M9", 51.000, 147.000],
  ["M9", 51.000, 149.000],
  ["M9", 51.000, 151.000],
  ["M9", 51.000, 153.000],
  ["M9", 51.000, 155.000],
  ["M9", 51.000, 157.000],
  ["M9", 94.750, 143.000],
  ["M9", 94.750, 145.000],
  ["M9", 94.750, 147.000],
  ["M9", 94.750, 149.000],
  ["M9", 94.750, 151.000],
  ["M9", 94.750, 153.000],
  ["M9", 94.750, 155.000],
  ["M9", 94.750, 157.000],
  ["M9", 101.000, 143.000],
  ["M9", 101.000, 145.000],
  ["M9", 101.000, 147.000],
  ["M9", 101.000, 149.000],
  ["M9", 101.000, 151.000],
  ["M9", 101.000, 153.000],
  ["M9", 101.000, 155.000],
  ["M9", 101.000, 157.000],
  ["M9", 144.750, 143.000],
  ["M9", 144.750, 145.000],
  ["M9", 144.750, 147.000],
  ["M9", 144.750, 149.000],
  ["M9", 144.750, 151.000],
  ["M9", 144.750, 153.000],
  ["M9", 144.750, 155.000],
  ["M9", 144.750, 157.000],
  ["M9", 151.000, 143.000],
  ["M9", 151.000, 145.000],
  ["M9", 151.000, 147.000],
  ["M9", 151.000, 149.000],
  ["M9", 151.000, 151.000],
  ["M9", 151.000, 153.000],
  ["M9", 151.000, 155.000],
  ["M9", 151.000, 157.000],
  ["M9", 194.750, 143.000],
  ["M9", 194.750, 145.000],
  ["M9", 194.750, 147.000],
  ["M9", 194.750, 149.000],
  ["M9", 194.750, 151.000],
  ["M9", 194.750, 153.000],
  ["M9", 194.750, 155.000],
  ["M9", 194.750, 157.000],
  ["M9", 201.000, 143.000],
  ["M9", 201.000, 145.000],
  ["M9", 201.000, 147.000],
  ["M9", 201.000, 149.000],
  ["M9", 201.000, 151.000],
  ["M9", 201.000, 153.000],
  ["M9", 201.000, 155.000],
  ["M9", 201.000, 157.000],
  ["M9", 244.750, 143.000],
  ["M9", 244.750, 145.000],
  ["M9", 244.750, 147.000],
  ["M9", 244.750, 149.000],
  ["M9", 244.750, 151.000],
  ["M9", 244.750, 153.000],
  ["M9", 244.750, 155.000],
  ["M9", 244.750, 157.000],
  ["M9", 251.000, 143.000],
  ["M9", 251.000, 145.000],
  ["M9", 251.000, 147.000],
  ["M9", 251.000, 149.000],
  ["M9", 251.000, 151.000],
  ["M9", 251.000, 153.000],
  ["M9", 251.000, 155.000],
  ["M9", 251.000, 157.000],
  ["M9", 44.750, 193.000],
  ["M9", 44.750, 195.000],
  ["M9", 44.750, 197.000],
  ["M9", 44.750, 199.000],
  ["M9", 44.750, 201.000],
  ["M9", 44.750, 203.000],
  ["M9", 44.750, 205.000],
  ["M9", 44.750, 207.000],
  ["M9", 51.000, 193.000],
  ["M9", 51.000, 195.000],
  ["M9", 51.000, 197.000],
  ["M9", 51.000, 199.000],
  ["M9", 51.000, 201.000],
  ["M9", 51.000, 203.000],
  ["M9", 51.000, 205.000],
  ["M9", 51.000, 207.000],
  ["M9", 94.750, 193.000],
  ["M9", 94.750, 195.000],
  ["M9", 94.750, 197.000],
  ["M9", 94.750, 199.000],
  ["M9", 94.750, 201.000],
  ["M9", 94.750, 203.000],
  ["M9", 94.750, 205.000],
  ["M9", 94.750, 207.000],
  ["M9", 101.000, 193.000],
  ["M9", 101.000, 195.000],
  ["M9", 101.000, 197.000],
  ["M9", 101.000, 199.000],
  ["M9", 101.000, 201.000],
  ["M9", 101.000, 203.000],
  ["M9", 101.000, 205.000],
  ["M9", 101.000, 207.000],
  ["M9", 144.750, 193.000],
  ["M9", 144.750, 195.000],
  ["M9", 144.750, 197.000],
  ["M9", 144.750, 199.000],
  ["M9", 144.750, 201.000],
  ["M9", 144.750, 203.000],
  ["M9", 144.750, 205.000],
  ["M9", 144.750, 207.000],
  ["M9", 151.000, 193.000],
  ["M9", 151.000, 195.000],
  ["M9", 151.000, 197.000],
  ["M9", 151.000, 199.000],
  ["M9", 151.000, 201.000],
  ["M9", 151.000, 203.000],
  ["M9", 151.000, 205.000],
  ["M9", 151.000, 207.000],
  ["M9", 194.750, 193.000],
  ["M9", 194.750, 195.000],
  ["M9", 194.750, 197.000],
  ["M9", 194.750, 199.000],
  ["M9", 194.750, 201.000],
  ["M9", 194.750, 203.000],
  ["M9", 194.750, 205.000],
  ["M9", 194.750, 207.000],
  ["M9", 201.000, 193.000],
  ["M9", 201.000, 195.000],
  ["M9", 201.000, 197.000],
  ["M9", 201.000, 199.000],
  ["M9", 201.000, 201.000],
  ["M9", 201.000, 203.000],
  ["M9", 201.000, 205.000],
  ["M9", 201.000, 207.000],
  ["M9", 244.750, 193.000],
  ["M9", 244.750, 195.000],
  ["M9", 244.750, 197.000],
  ["M9", 244.750, 199.000],
  ["M9", 244.750, 201.000],
  ["M9", 244.750, 203.000],
  ["M9", 244.750, 205.000],
  ["M9", 244.750, 207.000],
  ["M9", 251.000, 193.000],
  ["M9", 251.000, 195.000],
  ["M9", 251.000, 197.000],
  ["M9", 251.000, 199.000],
  ["M9", 251.000, 201.000],
  ["M9", 251.000, 203.000],
  ["M9", 251.000, 205.000],
  ["M9", 251.000, 207.000],
  ["M9", 44.750, 243.000],
  ["M9", 44.750, 245.000],
  ["M9", 44.750, 247.000],
  ["M9", 44.750, 249.000],
  ["M9", 44.750, 251.000],
  ["M9", 44.750, 253.000],
  ["M9", 44.750, 255.000],
  ["M9", 44.750, 257.000],
  ["M9", 51.000, 243.000],
  ["M9", 51.000, 245.000],
  ["M9", 51.000, 247.000],
  ["M9", 51.000, 249.000],
  ["M9", 51.000, 251.000],
  ["M9", 51.000, 253.000],
  ["M9", 51.000, 255.000],
  ["M9", 51.000, 257.000],
  ["M9", 94.750, 243.000],
  ["M9", 94.750, 245.000],
  ["M9", 94.750, 247.000],
  ["M9", 94.750, 249.000],
  ["M9", 94.750, 251.000],
  ["M9", 94.750, 253.000],
  ["M9", 94.750, 255.000],
  ["M9", 94.750, 257.000],
  ["M9", 101.000, 243.000],
  ["M9", 101.000, 245.000],
  ["M9", 101.000, 247.000],
  ["M9", 101.000, 249.000],
  ["M9", 101.000, 251.000],
  ["M9", 101.000, 253.000],
  ["M9", 101.000, 255.000],
  ["M9", 101.000, 257.000],
  ["M9", 144.750, 243.000],
  ["M9", 144.750, 245.000],
  ["M9", 144.750, 247.000],
  ["M9", 144.750, 249.000],
  ["M9", 144.750, 251.000],
  ["M9", 144.750, 253.000],
  ["M9", 144.750, 255.000],
  ["M9", 144.750, 257.000],
  ["M9", 151.000, 243.000],
  ["M9", 151.000, 245.000],
  ["M9", 151.000, 247.000],
  ["M9", 151.000, 249.000],
  ["M9", 151.000, 251.000],
  ["M9", 151.000, 253.000],
  ["M9", 151.000, 255.000],
  ["M9", 151.000, 257.000],
  ["M9", 194.750, 243.000],
  ["M9", 194.750, 245.000],
  ["M9", 194.750, 247.000],
  ["M9", 194.750, 249.000],
  ["M9", 194.750, 251.000],
  ["M9", 194.750, 253.000],
  ["M9", 194.750, 255.000],
  ["M9", 194.750, 257.000],
  ["M9", 201.000, 243.000],
  ["M9", 201.000, 245.000],
  ["M9", 201.000, 247.000],
  ["M9", 201.000, 249.000],
  ["M9", 201.000, 251.000],
  ["M9", 201.000, 253.000],
  ["M9", 201.000, 255.000],
  ["M9", 201.000, 257.000],
  ["M9", 244.750, 243.000],
  ["M9", 244.750, 245.000],
  ["M9", 244.750, 247.000],
  ["M9", 244.750, 249.000],
  ["M9", 244.750, 251.000],
  ["M9", 244.750, 253.000],
  ["M9", 244.750, 255.000],
  ["M9", 244.750, 257.000],
  ["M9", 251.000, 243.000],
  ["M9", 251.000, 245.000],
  ["M9", 251.000, 247.000],
  ["M9", 251.000, 249.000],
  ["M9", 251.000, 251.000],
  ["M9", 251.000, 253.000],
  ["M9", 251.000, 255.000],
  ["M9", 251.000, 257.000],
  ["M9", 44.750, 293.000],
  ["M9", 44.750, 295.000],
  ["M9", 44.750, 297.000],
  ["M9", 44.750, 299.000],
  ["M9", 44.750, 301.000],
  ["M9", 44.750, 303.000],
  ["M9", 44.750, 305.000],
  ["M9", 44.750, 307.000],
  ["M9", 51.000, 293.000],
  ["M9", 51.000, 295.000],
  ["M9", 51.000, 297.000],
  ["M9", 51.000, 299.000],
  ["M9", 51.000, 301.000],
  ["M9", 51.000, 303.000],
  ["M9", 51.000, 305.000],
  ["M9", 51.000, 307.000],
  ["M9", 94.750, 293.000],
  ["M9", 94.750, 295.000],
  ["M9", 94.750, 297.000],
  ["M9", 94.750, 299.000],
  ["M9", 94.750, 301.000],
  ["M9", 94.750, 303.000],
  ["M9", 94.750, 305.000],
  ["M9", 94.750, 307.000],
  ["M9", 101.000, 293.000],
  ["M9", 101.000, 295.000],
  ["M9", 101.000, 297.000],
  ["M9", 101.000, 299.000],
  ["M9", 101.000, 301.000],
  ["M9", 101.000, 303.000],
  ["M9", 101.000, 305.000],
  ["M9", 101.000, 307.000],
  ["M9", 144.750, 293.000],
  ["M9", 144.750, 295.000],
  ["M9", 144.750, 297.000],
  ["M9", 144.750, 299.000],
  ["M9", 144.750, 301.000],
  ["M9", 144.750, 303.000],
  ["M9", 144.750, 305.000],
  ["M9", 144.750, 307.000],
  ["M9", 151.000, 293.000],
  ["M9", 151.000, 295.000],
  ["M9", 151.000, 297.000],
  ["M9", 151.000, 299.000],
  ["M9", 151.000, 301.000],
  ["M9", 151.000, 303.000],
  ["M9", 151.000, 305.000],
  ["M9", 151.000, 307.000],
  ["M9", 194.750, 293.000],
  ["M9", 194.750, 295.000],
  ["M9", 194.750, 297.000],
  ["M9", 194.750, 299.000],
  ["M9", 194.750, 301.000],
  ["M9", 194.750, 303.000],
  ["M9", 194.750, 305.000],
  ["M9", 194.750, 307.000],
  ["M9", 201.000, 293.000],
  ["M9", 201.000, 295.000],
  ["M9", 201.000, 297.000],
  ["M9", 201.000, 299.000],
  ["M9", 201.000, 301.000],
  ["M9", 201.000, 303.000],
  ["M9", 201.000, 305.000],
  ["M9", 201.000, 307.000],
  ["M9", 244.750, 293.000],
  ["M9", 244.750, 295.000],
  ["M9", 244.750, 297.000],
  ["M9", 244.750, 299.000],
  ["M9", 244.750, 301.000],
  ["M9", 244.750, 303.000],
  ["M9", 244.750, 305.000],
  ["M9", 244.750, 307.000],
  ["M9", 251.000, 293.000],
  ["M9", 251.000, 295.000],
  ["M9", 251.000, 297.000],
  ["M9", 251.000, 299.000],
  ["M9", 251.000, 301.000],
  ["M9", 251.000, 303.000],
  ["M9", 251.000, 305.000],
  ["M9", 251.000, 307.000],
  ["M9", 44.750, 343.000],
  ["M9", 44.750, 345.000],
  ["M9", 44.750, 347.000],
  ["M9", 44.750, 349.000],
  ["M9", 44.750, 351.000],
  ["M9", 44.750, 353.000],
  ["M9", 44.750, 355.000],
  ["M9", 44.750, 357.000],
  ["M9", 51.000, 343.000],
  ["M9", 51.000, 345.000],
  ["M9", 51.000, 347.000],
  ["M9", 51.000, 349.000],
  ["M9", 51.000, 351.000],
  ["M9", 51.000, 353.000],
  ["M9", 51.000, 355.000],
  ["M9", 51.000, 357.000],
  ["M9", 94.750, 343.000],
  ["M9", 94.750, 345.000],
  ["M9", 94.750, 347.000],
  ["M9", 94.750, 349.000],
  ["M9", 94.750, 351.000],
  ["M9", 94.750, 353.000],
  ["M9", 94.750, 355.000],
  ["M9", 94.750, 357.000],
  ["M9", 101.000, 343.000],
  ["M9", 101.000, 345.000],
  ["M9", 101.000, 347.000],
  ["M9", 101.000, 349.000],
  ["M9", 101.000, 351.000],
  ["M9", 101.000, 353.000],
  ["M9", 101.000, 355.000],
  ["M9", 101.000, 357.000],
  ["M9", 144.750, 343.000],
  ["M9", 144.750, 345.000],
  ["M9", 144.750, 347.000],
  ["M9", 144.750, 349.000],
  ["M9", 144.750, 351.000],
  ["M9", 144.750, 353.000],
  ["M9", 144.750, 355.000],
  ["M9", 144.750, 357.000],
  ["M9", 151.000, 343.000],
  ["M9", 151.000, 345.000],
  ["M9", 151.000, 347.000],
  ["M9", 151.000, 349.000],
  ["M9", 151.000, 351.000],
  ["M9", 151.000, 353.000],
  ["M9", 151.000, 355.000],
  ["M9", 151.000, 357.000],
  ["M9", 194.750, 343.000],
  ["M9", 194.750, 345.000],
  ["M9", 194.750, 347.000],
  ["M9", 194.750, 349.000],
  ["M9", 194.750, 351.000],
  ["M9", 194.750, 353.000],
  ["M9", 194.750, 355.000],
  ["M9", 194.750, 357.000],
  ["M9", 201.000, 343.000],
  ["M9", 201.000, 345.000],
  ["M9", 201.000, 347.000],
  ["M9", 201.000, 349.000],
  ["M9", 201.000, 351.000],
  ["M9", 201.000, 353.000],
  ["M9", 201.000, 355.000],
  ["M9", 201.000, 357.000],
  ["M9", 244.750, 343.000],
  ["M9", 244.750, 345.000],
  ["M9", 244.750, 347.000],
  ["M9", 244.750, 349.000],
  ["M9", 244.750, 351.000],
  ["M9", 244.750, 353.000],
  ["M9", 244.750, 355.000],
  ["M9", 244.750, 357.000],
  ["M9", 251.000, 343.000],
  ["M9", 251.000, 345.000],
  ["M9", 251.000, 347.000],
  ["M9", 251.000, 349.000],
  ["M9", 251.000, 351.000],
  ["M9", 251.000, 353.000],
  ["M9", 251.000, 355.000],
  ["M9", 251.000, 357.000]
]
