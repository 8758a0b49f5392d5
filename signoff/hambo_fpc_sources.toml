[power]
sources.VDD = [
  ["M9", 25.440, 8.365],
  ["M9", 25.440, 14.365],
  ["M9", 25.440, 20.365],
  ["M9", 17.440, 8.365],
  ["M9", 17.440, 14.365],
  ["M9", 17.440, 20.365],
  ["M9", 25.440, 48.365],
  ["M9", 25.440, 54.365],
  ["M9", 25.440, 60.365],
  ["M9", 17.440, 48.365],
  ["M9", 17.440, 54.365],
  ["M9", 17.440, 60.365],
  ["M9", 25.440, 88.365],
  ["M9", 25.440, 94.365],
  ["M9", 25.440, 100.365],
  ["M9", 17.440, 88.365],
  ["M9", 17.440, 94.365],
  ["M9", 17.440, 100.365],
  ["M9", 25.440, 128.365],
  ["M9", 25.440, 134.365],
  ["M9", 25.440, 140.365],
  ["M9", 17.440, 128.365],
  ["M9", 17.440, 134.365],
  ["M9", 17.440, 140.365],
  ["M9", 25.440, 168.365],
  ["M9", 25.440, 174.365],
  ["M9", 25.440, 180.365],
  ["M9", 17.440, 168.365],
  ["M9", 17.440, 174.365],
  ["M9", 17.440, 180.365],
  ["M9", 65.440, 8.365],
  ["M9", 65.440, 14.365],
  ["M9", 65.440, 20.365],
  ["M9", 57.440, 8.365],
  ["M9", 57.440, 14.365],
  ["M9", 57.440, 20.365],
  ["M9", 65.440, 48.365],
  ["M9", 65.440, 54.365],
  ["M9", 65.440, 60.365],
  ["M9", 57.440, 48.365],
  ["M9", 57.440, 54.365],
  ["M9", 57.440, 60.365],
  ["M9", 65.440, 88.365],
  ["M9", 65.440, 94.365],
  ["M9", 65.440, 100.365],
  ["M9", 57.440, 88.365],
  ["M9", 57.440, 94.365],
  ["M9", 57.440, 100.365],
  ["M9", 65.440, 128.365],
  ["M9", 65.440, 134.365],
  ["M9", 65.440, 140.365],
  ["M9", 57.440, 128.365],
  ["M9", 57.440, 134.365],
  ["M9", 57.440, 140.365],
  ["M9", 65.440, 168.365],
  ["M9", 65.440, 174.365],
  ["M9", 65.440, 180.365],
  ["M9", 57.440, 168.365],
  ["M9", 57.440, 174.365],
  ["M9", 57.440, 180.365],
  ["M9", 105.440, 8.365],
  ["M9", 105.440, 14.365],
  ["M9", 105.440, 20.365],
  ["M9", 97.440, 8.365],
  ["M9", 97.440, 14.365],
  ["M9", 97.440, 20.365],
  ["M9", 105.440, 48.365],
  ["M9", 105.440, 54.365],
  ["M9", 105.440, 60.365],
  ["M9", 97.440, 48.365],
  ["M9", 97.440, 54.365],
  ["M9", 97.440, 60.365],
  ["M9", 105.440, 88.365],
  ["M9", 105.440, 94.365],
  ["M9", 105.440, 100.365],
  ["M9", 97.440, 88.365],
  ["M9", 97.440, 94.365],
  ["M9", 97.440, 100.365],
  ["M9", 105.440, 128.365],
  ["M9", 105.440, 134.365],
  ["M9", 105.440, 140.365],
  ["M9", 97.440, 128.365],
  ["M9", 97.440, 134.365],
  ["M9", 97.440, 140.365],
  ["M9", 105.440, 168.365],
  ["M9", 105.440, 174.365],
  ["M9", 105.440, 180.365],
  ["M9", 97.440, 168.365],
  ["M9", 97.440, 174.365],
  ["M9", 97.440, 180.365],
  ["M9", 145.440, 8.365],
  ["M9", 145.440, 14.365],
  ["M9", 145.440, 20.365],
  ["M9", 137.440, 8.365],
  ["M9", 137.440, 14.365],
  ["M9", 137.440, 20.365],
  ["M9", 145.440, 48.365],
  ["M9", 145.440, 54.365],
  ["M9", 145.440, 60.365],
  ["M9", 137.440, 48.365],
  ["M9", 137.440, 54.365],
  ["M9", 137.440, 60.365],
  ["M9", 145.440, 88.365],
  ["M9", 145.440, 94.365],
  ["M9", 145.440, 100.365],
  ["M9", 137.440, 88.365],
  ["M9", 137.440, 94.365],
  ["M9", 137.440, 100.365],
  ["M9", 145.440, 128.365],
  ["M9", 145.440, 134.365],
  ["M9", 145.440, 140.365],
  ["M9", 137.440, 128.365],
  ["M9", 137.440, 134.365],
  ["M9", 137.440, 140.365],
  ["M9", 145.440, 168.365],
  ["M9", 145.440, 174.365],
  ["M9", 145.440, 180.365],
  ["M9", 137.440, 168.365],
  ["M9", 137.440, 174.365],
  ["M9", 137.440, 180.365],
  ["M9", 185.440, 8.365],
  ["M9", 185.440, 14.365],
  ["M9", 185.440, 20.365],
  ["M9", 177.440, 8.365],
  ["M9", 177.440, 14.365],
  ["M9", 177.440, 20.365],
  ["M9", 185.440, 48.365],
  ["M9", 185.440, 54.365],
  ["M9", 185.440, 60.365],
  ["M9", 177.440, 48.365],
  ["M9", 177.440, 54.365],
  ["M9", 177.440, 60.365],
  ["M9", 185.440, 88.365],
  ["M9", 185.440, 94.365],
  ["M9", 185.440, 100.365],
  ["M9", 177.440, 88.365],
  ["M9", 177.440, 94.365],
  ["M9", 177.440, 100.365],
  ["M9", 185.440, 128.365],
  ["M9", 185.440, 134.365],
  ["M9", 185.440, 140.365],
  ["M9", 177.440, 128.365],
  ["M9", 177.440, 134.365],
  ["M9", 177.440, 140.365],
  ["M9", 185.440, 168.365],
  ["M9", 185.440, 174.365],
  ["M9", 185.440, 180.365],
  ["M9", 177.440, 168.365],
  ["M9", 177.440, 174.365],
  ["M9", 177.440, 180.365],
  ["M9", 225.440, 8.365],
  ["M9", 225.440, 14.365],
  ["M9", 225.440, 20.365],
  ["M9", 217.440, 8.365],
  ["M9", 217.440, 14.365],
  ["M9", 217.440, 20.365],
  ["M9", 225.440, 48.365],
  ["M9", 225.440, 54.365],
  ["M9", 225.440, 60.365],
  ["M9", 217.440, 48.365],
  ["M9", 217.440, 54.365],
  ["M9", 217.440, 60.365],
  ["M9", 225.440, 88.365],
  ["M9", 225.440, 94.365],
  ["M9", 225.440, 100.365],
  ["M9", 217.440, 88.365],
  ["M9", 217.440, 94.365],
  ["M9", 217.440, 100.365],
  ["M9", 225.440, 128.365],
  ["M9", 225.440, 134.365],
  ["M9", 225.440, 140.365],
  ["M9", 217.440, 128.365],
  ["M9", 217.440, 134.365],
  ["M9", 217.440, 140.365],
  ["M9", 225.440, 168.365],
  ["M9", 225.440, 174.365],
  ["M9", 225.440, 180.365],
  ["M9", 217.440, 168.365],
  ["M9", 217.440, 174.365],
  ["M9", 217.440, 180.365],
  ["M9", 265.440, 8.365],
  ["M9", 265.440, 14.365],
  ["M9", 265.440, 20.365],
  ["M9", 257.440, 8.365],
  ["M9", 257.440, 14.365],
  ["M9", 257.440, 20.365],
  ["M9", 265.440, 48.365],
  ["M9", 265.440, 54.365],
  ["M9", 265.440, 60.365],
  ["M9", 257.440, 48.365],
  ["M9", 257.440, 54.365],
  ["M9", 257.440, 60.365],
  ["M9", 265.440, 88.365],
  ["M9", 265.440, 94.365],
  ["M9", 265.440, 100.365],
  ["M9", 257.440, 88.365],
  ["M9", 257.440, 94.365],
  ["M9", 257.440, 100.365],
  ["M9", 265.440, 128.365],
  ["M9", 265.440, 134.365],
  ["M9", 265.440, 140.365],
  ["M9", 257.440, 128.365],
  ["M9", 257.440, 134.365],
  ["M9", 257.440, 140.365],
  ["M9", 265.440, 168.365],
  ["M9", 265.440, 174.365],
  ["M9", 265.440, 180.365],
  ["M9", 257.440, 168.365],
  ["M9", 257.440, 174.365],
  ["M9", 257.440, 180.365],
  ["M9", 305.440, 8.365],
  ["M9", 305.440, 14.365],
  ["M9", 305.440, 20.365],
  ["M9", 297.440, 8.365],
  ["M9", 297.440, 14.365],
  ["M9", 297.440, 20.365],
  ["M9", 305.440, 48.365],
  ["M9", 305.440, 54.365],
  ["M9", 305.440, 60.365],
  ["M9", 297.440, 48.365],
  ["M9", 297.440, 54.365],
  ["M9", 297.440, 60.365],
  ["M9", 305.440, 88.365],
  ["M9", 305.440, 94.365],
  ["M9", 305.440, 100.365],
  ["M9", 297.440, 88.365],
  ["M9", 297.440, 94.365],
  ["M9", 297.440, 100.365],
  ["M9", 305.440, 128.365],
  ["M9", 305.440, 134.365],
  ["M9", 305.440, 140.365],
  ["M9", 297.440, 128.365],
  ["M9", 297.440, 134.365],
  ["M9", 297.440, 140.365],
  ["M9", 305.440, 168.365],
  ["M9", 305.440, 174.365],
  ["M9", 305.440, 180.365],
  ["M9", 297.440, 168.365],
  ["M9", 297.440, 174.365],
  ["M9", 297.440, 180.365],
  ["M9", 345.440, 8.365],
  ["M9", 345.440, 14.365],
  ["M9", 345.440, 20.365],
  ["M9", 337.440, 8.365],
  ["M9", 337.440, 14.365],
  ["M9", 337.440, 20.365],
  ["M9", 345.440, 48.365],
  ["M9", 345.440, 54.365],
  ["M9", 345.440, 60.365],
  ["M9", 337.440, 48.365],
  ["M9", 337.440, 54.365],
  ["M9", 337.440, 60.365],
  ["M9", 345.440, 88.365],
  ["M9", 345.440, 94.365],
  ["M9", 345.440, 100.365],
  ["M9", 337.440, 88.365],
  ["M9", 337.440, 94.365],
  ["M9", 337.440, 100.365],
  ["M9", 345.440, 128.365],
  ["M9", 345.440, 134.365],
  ["M9", 345.440, 140.365],
  ["M9", 337.440, 128.365],
  ["M9", 337.440, 134.365],
  ["M9", 337.440, 140.365],
  ["M9", 345.440, 168.365],
  ["M9", 345.440, 174.365],
  ["M9", 345.440, 180.365],
  ["M9", 337.440, 168.365],
  ["M9", 337.440, 174.365],
  ["M9", 337.440, 180.365]
]
sources.VSS = [
  ["M9", 5.440, 28.365],
  ["M9", 5.440, 34.365],
  ["M9", 5.440, 40.365],
  ["M9", 5.440, 68.365],
  ["M9", 5.440, 74.365],
  ["M9", 5.440, 80.365],
  ["M9", 5.440, 108.365],
  ["M9", 5.440, 114.365],
  ["M9", 5.440, 120.365],
  ["M9", 5.440, 148.365],
  ["M9", 5.440, 154.365],
  ["M9", 5.440, 160.365],
  ["M9", 45.440, 28.365],
  ["M9", 45.440, 34.365],
  ["M9", 45.440, 40.365],
  ["M9", 37.440, 28.365],
  ["M9", 37.440, 34.365],
  ["M9", 37.440, 40.365],
  ["M9", 45.440, 68.365],
  ["M9", 45.440, 74.365],
  ["M9", 45.440, 80.365],
  ["M9", 37.440, 68.365],
  ["M9", 37.440, 74.365],
  ["M9", 37.440, 80.365],
  ["M9", 45.440, 108.365],
  ["M9", 45.440, 114.365],
  ["M9", 45.440, 120.365],
  ["M9", 37.440, 108.365],
  ["M9", 37.440, 114.365],
  ["M9", 37.440, 120.365],
  ["M9", 45.440, 148.365],
  ["M9", 45.440, 154.365],
  ["M9", 45.440, 160.365],
  ["M9", 37.440, 148.365],
  ["M9", 37.440, 154.365],
  ["M9", 37.440, 160.365],
  ["M9", 85.440, 28.365],
  ["M9", 85.440, 34.365],
  ["M9", 85.440, 40.365],
  ["M9", 77.440, 28.365],
  ["M9", 77.440, 34.365],
  ["M9", 77.440, 40.365],
  ["M9", 85.440, 68.365],
  ["M9", 85.440, 74.365],
  ["M9", 85.440, 80.365],
  ["M9", 77.440, 68.365],
  ["M9", 77.440, 74.365],
  ["M9", 77.440, 80.365],
  ["M9", 85.440, 108.365],
  ["M9", 85.440, 114.365],
  ["M9", 85.440, 120.365],
  ["M9", 77.440, 108.365],
  ["M9", 77.440, 114.365],
  ["M9", 77.440, 120.365],
  ["M9", 85.440, 148.365],
  ["M9", 85.440, 154.365],
  ["M9", 85.440, 160.365],
  ["M9", 77.440, 148.365],
  ["M9", 77.440, 154.365],
  ["M9", 77.440, 160.365],
  ["M9", 125.440, 28.365],
  ["M9", 125.440, 34.365],
  ["M9", 125.440, 40.365],
  ["M9", 117.440, 28.365],
  ["M9", 117.440, 34.365],
  ["M9", 117.440, 40.365],
  ["M9", 125.440, 68.365],
  ["M9", 125.440, 74.365],
  ["M9", 125.440, 80.365],
  ["M9", 117.440, 68.365],
  ["M9", 117.440, 74.365],
  ["M9", 117.440, 80.365],
  ["M9", 125.440, 108.365],
  ["M9", 125.440, 114.365],
  ["M9", 125.440, 120.365],
  ["M9", 117.440, 108.365],
  ["M9", 117.440, 114.365],
  ["M9", 117.440, 120.365],
  ["M9", 125.440, 148.365],
  ["M9", 125.440, 154.365],
  ["M9", 125.440, 160.365],
  ["M9", 117.440, 148.365],
  ["M9", 117.440, 154.365],
  ["M9", 117.440, 160.365],
  ["M9", 165.440, 28.365],
  ["M9", 165.440, 34.365],
  ["M9", 165.440, 40.365],
  ["M9", 157.440, 28.365],
  ["M9", 157.440, 34.365],
  ["M9", 157.440, 40.365],
  ["M9", 165.440, 68.365],
  ["M9", 165.440, 74.365],
  ["M9", 165.440, 80.365],
  ["M9", 157.440, 68.365],
  ["M9", 157.440, 74.365],
  ["M9", 157.440, 80.365],
  ["M9", 165.440, 108.365],
  ["M9", 165.440, 114.365],
  ["M9", 165.440, 120.365],
  ["M9", 157.440, 108.365],
  ["M9", 157.440, 114.365],
  ["M9", 157.440, 120.365],
  ["M9", 165.440, 148.365],
  ["M9", 165.440, 154.365],
  ["M9", 165.440, 160.365],
  ["M9", 157.440, 148.365],
  ["M9", 157.440, 154.365],
  ["M9", 157.440, 160.365],
  ["M9", 205.440, 28.365],
  ["M9", 205.440, 34.365],
  ["M9", 205.440, 40.365],
  ["M9", 197.440, 28.365],
  ["M9", 197.440, 34.365],
  ["M9", 197.440, 40.365],
  ["M9", 205.440, 68.365],
  ["M9", 205.440, 74.365],
  ["M9", 205.440, 80.365],
  ["M9", 197.440, 68.365],
  ["M9", 197.440, 74.365],
  ["M9", 197.440, 80.365],
  ["M9", 205.440, 108.365],
  ["M9", 205.440, 114.365],
  ["M9", 205.440, 120.365],
  ["M9", 197.440, 108.365],
  ["M9", 197.440, 114.365],
  ["M9", 197.440, 120.365],
  ["M9", 205.440, 148.365],
  ["M9", 205.440, 154.365],
  ["M9", 205.440, 160.365],
  ["M9", 197.440, 148.365],
  ["M9", 197.440, 154.365],
  ["M9", 197.440, 160.365],
  ["M9", 245.440, 28.365],
  ["M9", 245.440, 34.365],
  ["M9", 245.440, 40.365],
  ["M9", 237.440, 28.365],
  ["M9", 237.440, 34.365],
  ["M9", 237.440, 40.365],
  ["M9", 245.440, 68.365],
  ["M9", 245.440, 74.365],
  ["M9", 245.440, 80.365],
  ["M9", 237.440, 68.365],
  ["M9", 237.440, 74.365],
  ["M9", 237.440, 80.365],
  ["M9", 245.440, 108.365],
  ["M9", 245.440, 114.365],
  ["M9", 245.440, 120.365],
  ["M9", 237.440, 108.365],
  ["M9", 237.440, 114.365],
  ["M9", 237.440, 120.365],
  ["M9", 245.440, 148.365],
  ["M9", 245.440, 154.365],
  ["M9", 245.440, 160.365],
  ["M9", 237.440, 148.365],
  ["M9", 237.440, 154.365],
  ["M9", 237.440, 160.365],
  ["M9", 285.440, 28.365],
  ["M9", 285.440, 34.365],
  ["M9", 285.440, 40.365],
  ["M9", 277.440, 28.365],
  ["M9", 277.440, 34.365],
  ["M9", 277.440, 40.365],
  ["M9", 285.440, 68.365],
  ["M9", 285.440, 74.365],
  ["M9", 285.440, 80.365],
  ["M9", 277.440, 68.365],
  ["M9", 277.440, 74.365],
  ["M9", 277.440, 80.365],
  ["M9", 285.440, 108.365],
  ["M9", 285.440, 114.365],
  ["M9", 285.440, 120.365],
  ["M9", 277.440, 108.365],
  ["M9", 277.440, 114.365],
  ["M9", 277.440, 120.365],
  ["M9", 285.440, 148.365],
  ["M9", 285.440, 154.365],
  ["M9", 285.440, 160.365],
  ["M9", 277.440, 148.365],
  ["M9", 277.440, 154.365],
  ["M9", 277.440, 160.365],
  ["M9", 325.440, 28.365],
  ["M9", 325.440, 34.365],
  ["M9", 325.440, 40.365],
  ["M9", 317.440, 28.365],
  ["M9", 317.440, 34.365],
  ["M9", 317.440, 40.365],
  ["M9", 325.440, 68.365],
  ["M9", 325.440, 74.365],
  ["M9", 325.440, 80.365],
  ["M9", 317.440, 68.365],
  ["M9", 317.440, 74.365],
  ["M9", 317.440, 80.365],
  ["M9", 325.440, 108.365],
  ["M9", 325.440, 114.365],
  ["M9", 325.440, 120.365],
  ["M9", 317.440, 108.365],
  ["M9", 317.440, 114.365],
  ["M9", 317.440, 120.365],
  ["M9", 325.440, 148.365],
  ["M9", 325.440, 154.365],
  ["M9", 325.440, 160.365],
  ["M9", 317.440, 148.365],
  ["M9", 317.440, 154.365],
  ["M9", 317.440, 160.365],
  ["M9", 357.440, 28.365],
  ["M9", 357.440, 34.365],
  ["M9", 357.440, 40.365],
  ["M9", 357.440, 68.365],
  ["M9", 357.440, 74.365],
  ["M9", 357.440, 80.365],
  ["M9", 357.440, 108.365],
  ["M9", 357.440, 114.365],
  ["M9", 357.440, 120.365],
  ["M9", 357.440, 148.365],
  ["M9", 357.440, 154.365],
  ["M9", 357.440, 160.365]
]
