[power]
sources.VDD = [
  ["M9", 27.249, 8.365],
  ["M9", 27.249, 14.365],
  ["M9", 27.249, 20.365],
  ["M9", 19.249, 8.365],
  ["M9", 19.249, 14.365],
  ["M9", 19.249, 20.365],
  ["M9", 27.249, 48.365],
  ["M9", 27.249, 54.365],
  ["M9", 27.249, 60.365],
  ["M9", 19.249, 48.365],
  ["M9", 19.249, 54.365],
  ["M9", 19.249, 60.365],
  ["M9", 27.249, 88.365],
  ["M9", 27.249, 94.365],
  ["M9", 27.249, 100.365],
  ["M9", 19.249, 88.365],
  ["M9", 19.249, 94.365],
  ["M9", 19.249, 100.365],
  ["M9", 27.249, 128.365],
  ["M9", 27.249, 134.365],
  ["M9", 27.249, 140.365],
  ["M9", 19.249, 128.365],
  ["M9", 19.249, 134.365],
  ["M9", 19.249, 140.365],
  ["M9", 27.249, 168.365],
  ["M9", 27.249, 174.365],
  ["M9", 27.249, 180.365],
  ["M9", 19.249, 168.365],
  ["M9", 19.249, 174.365],
  ["M9", 19.249, 180.365],
  ["M9", 67.249, 8.365],
  ["M9", 67.249, 14.365],
  ["M9", 67.249, 20.365],
  ["M9", 59.249, 8.365],
  ["M9", 59.249, 14.365],
  ["M9", 59.249, 20.365],
  ["M9", 67.249, 48.365],
  ["M9", 67.249, 54.365],
  ["M9", 67.249, 60.365],
  ["M9", 59.249, 48.365],
  ["M9", 59.249, 54.365],
  ["M9", 59.249, 60.365],
  ["M9", 67.249, 88.365],
  ["M9", 67.249, 94.365],
  ["M9", 67.249, 100.365],
  ["M9", 59.249, 88.365],
  ["M9", 59.249, 94.365],
  ["M9", 59.249, 100.365],
  ["M9", 67.249, 128.365],
  ["M9", 67.249, 134.365],
  ["M9", 67.249, 140.365],
  ["M9", 59.249, 128.365],
  ["M9", 59.249, 134.365],
  ["M9", 59.249, 140.365],
  ["M9", 67.249, 168.365],
  ["M9", 67.249, 174.365],
  ["M9", 67.249, 180.365],
  ["M9", 59.249, 168.365],
  ["M9", 59.249, 174.365],
  ["M9", 59.249, 180.365],
  ["M9", 107.249, 8.365],
  ["M9", 107.249, 14.365],
  ["M9", 107.249, 20.365],
  ["M9", 99.249, 8.365],
  ["M9", 99.249, 14.365],
  ["M9", 99.249, 20.365],
  ["M9", 107.249, 48.365],
  ["M9", 107.249, 54.365],
  ["M9", 107.249, 60.365],
  ["M9", 99.249, 48.365],
  ["M9", 99.249, 54.365],
  ["M9", 99.249, 60.365],
  ["M9", 107.249, 88.365],
  ["M9", 107.249, 94.365],
  ["M9", 107.249, 100.365],
  ["M9", 99.249, 88.365],
  ["M9", 99.249, 94.365],
  ["M9", 99.249, 100.365],
  ["M9", 107.249, 128.365],
  ["M9", 107.249, 134.365],
  ["M9", 107.249, 140.365],
  ["M9", 99.249, 128.365],
  ["M9", 99.249, 134.365],
  ["M9", 99.249, 140.365],
  ["M9", 107.249, 168.365],
  ["M9", 107.249, 174.365],
  ["M9", 107.249, 180.365],
  ["M9", 99.249, 168.365],
  ["M9", 99.249, 174.365],
  ["M9", 99.249, 180.365],
  ["M9", 147.249, 8.365],
  ["M9", 147.249, 14.365],
  ["M9", 147.249, 20.365],
  ["M9", 139.249, 8.365],
  ["M9", 139.249, 14.365],
  ["M9", 139.249, 20.365],
  ["M9", 147.249, 48.365],
  ["M9", 147.249, 54.365],
  ["M9", 147.249, 60.365],
  ["M9", 139.249, 48.365],
  ["M9", 139.249, 54.365],
  ["M9", 139.249, 60.365],
  ["M9", 147.249, 88.365],
  ["M9", 147.249, 94.365],
  ["M9", 147.249, 100.365],
  ["M9", 139.249, 88.365],
  ["M9", 139.249, 94.365],
  ["M9", 139.249, 100.365],
  ["M9", 147.249, 128.365],
  ["M9", 147.249, 134.365],
  ["M9", 147.249, 140.365],
  ["M9", 139.249, 128.365],
  ["M9", 139.249, 134.365],
  ["M9", 139.249, 140.365],
  ["M9", 147.249, 168.365],
  ["M9", 147.249, 174.365],
  ["M9", 147.249, 180.365],
  ["M9", 139.249, 168.365],
  ["M9", 139.249, 174.365],
  ["M9", 139.249, 180.365],
  ["M9", 187.249, 8.365],
  ["M9", 187.249, 14.365],
  ["M9", 187.249, 20.365],
  ["M9", 179.249, 8.365],
  ["M9", 179.249, 14.365],
  ["M9", 179.249, 20.365],
  ["M9", 187.249, 48.365],
  ["M9", 187.249, 54.365],
  ["M9", 187.249, 60.365],
  ["M9", 179.249, 48.365],
  ["M9", 179.249, 54.365],
  ["M9", 179.249, 60.365],
  ["M9", 187.249, 88.365],
  ["M9", 187.249, 94.365],
  ["M9", 187.249, 100.365],
  ["M9", 179.249, 88.365],
  ["M9", 179.249, 94.365],
  ["M9", 179.249, 100.365],
  ["M9", 187.249, 128.365],
  ["M9", 187.249, 134.365],
  ["M9", 187.249, 140.365],
  ["M9", 179.249, 128.365],
  ["M9", 179.249, 134.365],
  ["M9", 179.249, 140.365],
  ["M9", 187.249, 168.365],
  ["M9", 187.249, 174.365],
  ["M9", 187.249, 180.365],
  ["M9", 179.249, 168.365],
  ["M9", 179.249, 174.365],
  ["M9", 179.249, 180.365],
  ["M9", 227.249, 8.365],
  ["M9", 227.249, 14.365],
  ["M9", 227.249, 20.365],
  ["M9", 219.249, 8.365],
  ["M9", 219.249, 14.365],
  ["M9", 219.249, 20.365],
  ["M9", 227.249, 48.365],
  ["M9", 227.249, 54.365],
  ["M9", 227.249, 60.365],
  ["M9", 219.249, 48.365],
  ["M9", 219.249, 54.365],
  ["M9", 219.249, 60.365],
  ["M9", 227.249, 88.365],
  ["M9", 227.249, 94.365],
  ["M9", 227.249, 100.365],
  ["M9", 219.249, 88.365],
  ["M9", 219.249, 94.365],
  ["M9", 219.249, 100.365],
  ["M9", 227.249, 128.365],
  ["M9", 227.249, 134.365],
  ["M9", 227.249, 140.365],
  ["M9", 219.249, 128.365],
  ["M9", 219.249, 134.365],
  ["M9", 219.249, 140.365],
  ["M9", 227.249, 168.365],
  ["M9", 227.249, 174.365],
  ["M9", 227.249, 180.365],
  ["M9", 219.249, 168.365],
  ["M9", 219.249, 174.365],
  ["M9", 219.249, 180.365],
  ["M9", 267.249, 8.365],
  ["M9", 267.249, 14.365],
  ["M9", 267.249, 20.365],
  ["M9", 259.249, 8.365],
  ["M9", 259.249, 14.365],
  ["M9", 259.249, 20.365],
  ["M9", 267.249, 48.365],
  ["M9", 267.249, 54.365],
  ["M9", 267.249, 60.365],
  ["M9", 259.249, 48.365],
  ["M9", 259.249, 54.365],
  ["M9", 259.249, 60.365],
  ["M9", 267.249, 88.365],
  ["M9", 267.249, 94.365],
  ["M9", 267.249, 100.365],
  ["M9", 259.249, 88.365],
  ["M9", 259.249, 94.365],
  ["M9", 259.249, 100.365],
  ["M9", 267.249, 128.365],
  ["M9", 267.249, 134.365],
  ["M9", 267.249, 140.365],
  ["M9", 259.249, 128.365],
  ["M9", 259.249, 134.365],
  ["M9", 259.249, 140.365],
  ["M9", 267.249, 168.365],
  ["M9", 267.249, 174.365],
  ["M9", 267.249, 180.365],
  ["M9", 259.249, 168.365],
  ["M9", 259.249, 174.365],
  ["M9", 259.249, 180.365],
  ["M9", 307.249, 8.365],
  ["M9", 307.249, 14.365],
  ["M9", 307.249, 20.365],
  ["M9", 299.249, 8.365],
  ["M9", 299.249, 14.365],
  ["M9", 299.249, 20.365],
  ["M9", 307.249, 48.365],
  ["M9", 307.249, 54.365],
  ["M9", 307.249, 60.365],
  ["M9", 299.249, 48.365],
  ["M9", 299.249, 54.365],
  ["M9", 299.249, 60.365],
  ["M9", 307.249, 88.365],
  ["M9", 307.249, 94.365],
  ["M9", 307.249, 100.365],
  ["M9", 299.249, 88.365],
  ["M9", 299.249, 94.365],
  ["M9", 299.249, 100.365],
  ["M9", 307.249, 128.365],
  ["M9", 307.249, 134.365],
  ["M9", 307.249, 140.365],
  ["M9", 299.249, 128.365],
  ["M9", 299.249, 134.365],
  ["M9", 299.249, 140.365],
  ["M9", 307.249, 168.365],
  ["M9", 307.249, 174.365],
  ["M9", 307.249, 180.365],
  ["M9", 299.249, 168.365],
  ["M9", 299.249, 174.365],
  ["M9", 299.249, 180.365],
  ["M9", 347.249, 8.365],
  ["M9", 347.249, 14.365],
  ["M9", 347.249, 20.365],
  ["M9", 339.249, 8.365],
  ["M9", 339.249, 14.365],
  ["M9", 339.249, 20.365],
  ["M9", 347.249, 48.365],
  ["M9", 347.249, 54.365],
  ["M9", 347.249, 60.365],
  ["M9", 339.249, 48.365],
  ["M9", 339.249, 54.365],
  ["M9", 339.249, 60.365],
  ["M9", 347.249, 88.365],
  ["M9", 347.249, 94.365],
  ["M9", 347.249, 100.365],
  ["M9", 339.249, 88.365],
  ["M9", 339.249, 94.365],
  ["M9", 339.249, 100.365],
  ["M9", 347.249, 128.365],
  ["M9", 347.249, 134.365],
  ["M9", 347.249, 140.365],
  ["M9", 339.249, 128.365],
  ["M9", 339.249, 134.365],
  ["M9", 339.249, 140.365],
  ["M9", 347.249, 168.365],
  ["M9", 347.249, 174.365],
  ["M9", 347.249, 180.365],
  ["M9", 339.249, 168.365],
  ["M9", 339.249, 174.365],
  ["M9", 339.249, 180.365]
]
sources.VSS = [
  ["M9", 7.249, 28.365],
  ["M9", 7.249, 34.365],
  ["M9", 7.249, 40.365],
  ["M9", 7.249, 68.365],
  ["M9", 7.249, 74.365],
  ["M9", 7.249, 80.365],
  ["M9", 7.249, 108.365],
  ["M9", 7.249, 114.365],
  ["M9", 7.249, 120.365],
  ["M9", 7.249, 148.365],
  ["M9", 7.249, 154.365],
  ["M9", 7.249, 160.365],
  ["M9", 47.249, 28.365],
  ["M9", 47.249, 34.365],
  ["M9", 47.249, 40.365],
  ["M9", 39.249, 28.365],
  ["M9", 39.249, 34.365],
  ["M9", 39.249, 40.365],
  ["M9", 47.249, 68.365],
  ["M9", 47.249, 74.365],
  ["M9", 47.249, 80.365],
  ["M9", 39.249, 68.365],
  ["M9", 39.249, 74.365],
  ["M9", 39.249, 80.365],
  ["M9", 47.249, 108.365],
  ["M9", 47.249, 114.365],
  ["M9", 47.249, 120.365],
  ["M9", 39.249, 108.365],
  ["M9", 39.249, 114.365],
  ["M9", 39.249, 120.365],
  ["M9", 47.249, 148.365],
  ["M9", 47.249, 154.365],
  ["M9", 47.249, 160.365],
  ["M9", 39.249, 148.365],
  ["M9", 39.249, 154.365],
  ["M9", 39.249, 160.365],
  ["M9", 87.249, 28.365],
  ["M9", 87.249, 34.365],
  ["M9", 87.249, 40.365],
  ["M9", 79.249, 28.365],
  ["M9", 79.249, 34.365],
  ["M9", 79.249, 40.365],
  ["M9", 87.249, 68.365],
  ["M9", 87.249, 74.365],
  ["M9", 87.249, 80.365],
  ["M9", 79.249, 68.365],
  ["M9", 79.249, 74.365],
  ["M9", 79.249, 80.365],
  ["M9", 87.249, 108.365],
  ["M9", 87.249, 114.365],
  ["M9", 87.249, 120.365],
  ["M9", 79.249, 108.365],
  ["M9", 79.249, 114.365],
  ["M9", 79.249, 120.365],
  ["M9", 87.249, 148.365],
  ["M9", 87.249, 154.365],
  ["M9", 87.249, 160.365],
  ["M9", 79.249, 148.365],
  ["M9", 79.249, 154.365],
  ["M9", 79.249, 160.365],
  ["M9", 127.249, 28.365],
  ["M9", 127.249, 34.365],
  ["M9", 127.249, 40.365],
  ["M9", 119.249, 28.365],
  ["M9", 119.249, 34.365],
  ["M9", 119.249, 40.365],
  ["M9", 127.249, 68.365],
  ["M9", 127.249, 74.365],
  ["M9", 127.249, 80.365],
  ["M9", 119.249, 68.365],
  ["M9", 119.249, 74.365],
  ["M9", 119.249, 80.365],
  ["M9", 127.249, 108.365],
  ["M9", 127.249, 114.365],
  ["M9", 127.249, 120.365],
  ["M9", 119.249, 108.365],
  ["M9", 119.249, 114.365],
  ["M9", 119.249, 120.365],
  ["M9", 127.249, 148.365],
  ["M9", 127.249, 154.365],
  ["M9", 127.249, 160.365],
  ["M9", 119.249, 148.365],
  ["M9", 119.249, 154.365],
  ["M9", 119.249, 160.365],
  ["M9", 167.249, 28.365],
  ["M9", 167.249, 34.365],
  ["M9", 167.249, 40.365],
  ["M9", 159.249, 28.365],
  ["M9", 159.249, 34.365],
  ["M9", 159.249, 40.365],
  ["M9", 167.249, 68.365],
  ["M9", 167.249, 74.365],
  ["M9", 167.249, 80.365],
  ["M9", 159.249, 68.365],
  ["M9", 159.249, 74.365],
  ["M9", 159.249, 80.365],
  ["M9", 167.249, 108.365],
  ["M9", 167.249, 114.365],
  ["M9", 167.249, 120.365],
  ["M9", 159.249, 108.365],
  ["M9", 159.249, 114.365],
  ["M9", 159.249, 120.365],
  ["M9", 167.249, 148.365],
  ["M9", 167.249, 154.365],
  ["M9", 167.249, 160.365],
  ["M9", 159.249, 148.365],
  ["M9", 159.249, 154.365],
  ["M9", 159.249, 160.365],
  ["M9", 207.249, 28.365],
  ["M9", 207.249, 34.365],
  ["M9", 207.249, 40.365],
  ["M9", 199.249, 28.365],
  ["M9", 199.249, 34.365],
  ["M9", 199.249, 40.365],
  ["M9", 207.249, 68.365],
  ["M9", 207.249, 74.365],
  ["M9", 207.249, 80.365],
  ["M9", 199.249, 68.365],
  ["M9", 199.249, 74.365],
  ["M9", 199.249, 80.365],
  ["M9", 207.249, 108.365],
  ["M9", 207.249, 114.365],
  ["M9", 207.249, 120.365],
  ["M9", 199.249, 108.365],
  ["M9", 199.249, 114.365],
  ["M9", 199.249, 120.365],
  ["M9", 207.249, 148.365],
  ["M9", 207.249, 154.365],
  ["M9", 207.249, 160.365],
  ["M9", 199.249, 148.365],
  ["M9", 199.249, 154.365],
  ["M9", 199.249, 160.365],
  ["M9", 247.249, 28.365],
  ["M9", 247.249, 34.365],
  ["M9", 247.249, 40.365],
  ["M9", 239.249, 28.365],
  ["M9", 239.249, 34.365],
  ["M9", 239.249, 40.365],
  ["M9", 247.249, 68.365],
  ["M9", 247.249, 74.365],
  ["M9", 247.249, 80.365],
  ["M9", 239.249, 68.365],
  ["M9", 239.249, 74.365],
  ["M9", 239.249, 80.365],
  ["M9", 247.249, 108.365],
  ["M9", 247.249, 114.365],
  ["M9", 247.249, 120.365],
  ["M9", 239.249, 108.365],
  ["M9", 239.249, 114.365],
  ["M9", 239.249, 120.365],
  ["M9", 247.249, 148.365],
  ["M9", 247.249, 154.365],
  ["M9", 247.249, 160.365],
  ["M9", 239.249, 148.365],
  ["M9", 239.249, 154.365],
  ["M9", 239.249, 160.365],
  ["M9", 287.249, 28.365],
  ["M9", 287.249, 34.365],
  ["M9", 287.249, 40.365],
  ["M9", 279.249, 28.365],
  ["M9", 279.249, 34.365],
  ["M9", 279.249, 40.365],
  ["M9", 287.249, 68.365],
  ["M9", 287.249, 74.365],
  ["M9", 287.249, 80.365],
  ["M9", 279.249, 68.365],
  ["M9", 279.249, 74.365],
  ["M9", 279.249, 80.365],
  ["M9", 287.249, 108.365],
  ["M9", 287.249, 114.365],
  ["M9", 287.249, 120.365],
  ["M9", 279.249, 108.365],
  ["M9", 279.249, 114.365],
  ["M9", 279.249, 120.365],
  ["M9", 287.249, 148.365],
  ["M9", 287.249, 154.365],
  ["M9", 287.249, 160.365],
  ["M9", 279.249, 148.365],
  ["M9", 279.249, 154.365],
  ["M9", 279.249, 160.365],
  ["M9", 327.249, 28.365],
  ["M9", 327.249, 34.365],
  ["M9", 327.249, 40.365],
  ["M9", 319.249, 28.365],
  ["M9", 319.249, 34.365],
  ["M9", 319.249, 40.365],
  ["M9", 327.249, 68.365],
  ["M9", 327.249, 74.365],
  ["M9", 327.249, 80.365],
  ["M9", 319.249, 68.365],
  ["M9", 319.249, 74.365],
  ["M9", 319.249, 80.365],
  ["M9", 327.249, 108.365],
  ["M9", 327.249, 114.365],
  ["M9", 327.249, 120.365],
  ["M9", 319.249, 108.365],
  ["M9", 319.249, 114.365],
  ["M9", 319.249, 120.365],
  ["M9", 327.249, 148.365],
  ["M9", 327.249, 154.365],
  ["M9", 327.249, 160.365],
  ["M9", 319.249, 148.365],
  ["M9", 319.249, 154.365],
  ["M9", 319.249, 160.365],
  ["M9", 359.249, 28.365],
  ["M9", 359.249, 34.365],
  ["M9", 359.249, 40.365],
  ["M9", 359.249, 68.365],
  ["M9", 359.249, 74.365],
  ["M9", 359.249, 80.365],
  ["M9", 359.249, 108.365],
  ["M9", 359.249, 114.365],
  ["M9", 359.249, 120.365],
  ["M9", 359.249, 148.365],
  ["M9", 359.249, 154.365],
  ["M9", 359.249, 160.365]
]
