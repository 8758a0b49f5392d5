[power]
sources.VDD = [
  ["M9", 29.058, 8.365],
  ["M9", 29.058, 14.365],
  ["M9", 29.058, 20.365],
  ["M9", 21.058, 8.365],
  ["M9", 21.058, 14.365],
  ["M9", 21.058, 20.365],
  ["M9", 29.058, 48.365],
  ["M9", 29.058, 54.365],
  ["M9", 29.058, 60.365],
  ["M9", 21.058, 48.365],
  ["M9", 21.058, 54.365],
  ["M9", 21.058, 60.365],
  ["M9", 29.058, 88.365],
  ["M9", 29.058, 94.365],
  ["M9", 29.058, 100.365],
  ["M9", 21.058, 88.365],
  ["M9", 21.058, 94.365],
  ["M9", 21.058, 100.365],
  ["M9", 29.058, 128.365],
  ["M9", 29.058, 134.365],
  ["M9", 29.058, 140.365],
  ["M9", 21.058, 128.365],
  ["M9", 21.058, 134.365],
  ["M9", 21.058, 140.365],
  ["M9", 29.058, 168.365],
  ["M9", 29.058, 174.365],
  ["M9", 29.058, 180.365],
  ["M9", 21.058, 168.365],
  ["M9", 21.058, 174.365],
  ["M9", 21.058, 180.365],
  ["M9", 69.058, 8.365],
  ["M9", 69.058, 14.365],
  ["M9", 69.058, 20.365],
  ["M9", 61.058, 8.365],
  ["M9", 61.058, 14.365],
  ["M9", 61.058, 20.365],
  ["M9", 69.058, 48.365],
  ["M9", 69.058, 54.365],
  ["M9", 69.058, 60.365],
  ["M9", 61.058, 48.365],
  ["M9", 61.058, 54.365],
  ["M9", 61.058, 60.365],
  ["M9", 69.058, 88.365],
  ["M9", 69.058, 94.365],
  ["M9", 69.058, 100.365],
  ["M9", 61.058, 88.365],
  ["M9", 61.058, 94.365],
  ["M9", 61.058, 100.365],
  ["M9", 69.058, 128.365],
  ["M9", 69.058, 134.365],
  ["M9", 69.058, 140.365],
  ["M9", 61.058, 128.365],
  ["M9", 61.058, 134.365],
  ["M9", 61.058, 140.365],
  ["M9", 69.058, 168.365],
  ["M9", 69.058, 174.365],
  ["M9", 69.058, 180.365],
  ["M9", 61.058, 168.365],
  ["M9", 61.058, 174.365],
  ["M9", 61.058, 180.365],
  ["M9", 109.058, 8.365],
  ["M9", 109.058, 14.365],
  ["M9", 109.058, 20.365],
  ["M9", 101.058, 8.365],
  ["M9", 101.058, 14.365],
  ["M9", 101.058, 20.365],
  ["M9", 109.058, 48.365],
  ["M9", 109.058, 54.365],
  ["M9", 109.058, 60.365],
  ["M9", 101.058, 48.365],
  ["M9", 101.058, 54.365],
  ["M9", 101.058, 60.365],
  ["M9", 109.058, 88.365],
  ["M9", 109.058, 94.365],
  ["M9", 109.058, 100.365],
  ["M9", 101.058, 88.365],
  ["M9", 101.058, 94.365],
  ["M9", 101.058, 100.365],
  ["M9", 109.058, 128.365],
  ["M9", 109.058, 134.365],
  ["M9", 109.058, 140.365],
  ["M9", 101.058, 128.365],
  ["M9", 101.058, 134.365],
  ["M9", 101.058, 140.365],
  ["M9", 109.058, 168.365],
  ["M9", 109.058, 174.365],
  ["M9", 109.058, 180.365],
  ["M9", 101.058, 168.365],
  ["M9", 101.058, 174.365],
  ["M9", 101.058, 180.365],
  ["M9", 149.058, 8.365],
  ["M9", 149.058, 14.365],
  ["M9", 149.058, 20.365],
  ["M9", 141.058, 8.365],
  ["M9", 141.058, 14.365],
  ["M9", 141.058, 20.365],
  ["M9", 149.058, 48.365],
  ["M9", 149.058, 54.365],
  ["M9", 149.058, 60.365],
  ["M9", 141.058, 48.365],
  ["M9", 141.058, 54.365],
  ["M9", 141.058, 60.365],
  ["M9", 149.058, 88.365],
  ["M9", 149.058, 94.365],
  ["M9", 149.058, 100.365],
  ["M9", 141.058, 88.365],
  ["M9", 141.058, 94.365],
  ["M9", 141.058, 100.365],
  ["M9", 149.058, 128.365],
  ["M9", 149.058, 134.365],
  ["M9", 149.058, 140.365],
  ["M9", 141.058, 128.365],
  ["M9", 141.058, 134.365],
  ["M9", 141.058, 140.365],
  ["M9", 149.058, 168.365],
  ["M9", 149.058, 174.365],
  ["M9", 149.058, 180.365],
  ["M9", 141.058, 168.365],
  ["M9", 141.058, 174.365],
  ["M9", 141.058, 180.365],
  ["M9", 189.058, 8.365],
  ["M9", 189.058, 14.365],
  ["M9", 189.058, 20.365],
  ["M9", 181.058, 8.365],
  ["M9", 181.058, 14.365],
  ["M9", 181.058, 20.365],
  ["M9", 189.058, 48.365],
  ["M9", 189.058, 54.365],
  ["M9", 189.058, 60.365],
  ["M9", 181.058, 48.365],
  ["M9", 181.058, 54.365],
  ["M9", 181.058, 60.365],
  ["M9", 189.058, 88.365],
  ["M9", 189.058, 94.365],
  ["M9", 189.058, 100.365],
  ["M9", 181.058, 88.365],
  ["M9", 181.058, 94.365],
  ["M9", 181.058, 100.365],
  ["M9", 189.058, 128.365],
  ["M9", 189.058, 134.365],
  ["M9", 189.058, 140.365],
  ["M9", 181.058, 128.365],
  ["M9", 181.058, 134.365],
  ["M9", 181.058, 140.365],
  ["M9", 189.058, 168.365],
  ["M9", 189.058, 174.365],
  ["M9", 189.058, 180.365],
  ["M9", 181.058, 168.365],
  ["M9", 181.058, 174.365],
  ["M9", 181.058, 180.365],
  ["M9", 229.058, 8.365],
  ["M9", 229.058, 14.365],
  ["M9", 229.058, 20.365],
  ["M9", 221.058, 8.365],
  ["M9", 221.058, 14.365],
  ["M9", 221.058, 20.365],
  ["M9", 229.058, 48.365],
  ["M9", 229.058, 54.365],
  ["M9", 229.058, 60.365],
  ["M9", 221.058, 48.365],
  ["M9", 221.058, 54.365],
  ["M9", 221.058, 60.365],
  ["M9", 229.058, 88.365],
  ["M9", 229.058, 94.365],
  ["M9", 229.058, 100.365],
  ["M9", 221.058, 88.365],
  ["M9", 221.058, 94.365],
  ["M9", 221.058, 100.365],
  ["M9", 229.058, 128.365],
  ["M9", 229.058, 134.365],
  ["M9", 229.058, 140.365],
  ["M9", 221.058, 128.365],
  ["M9", 221.058, 134.365],
  ["M9", 221.058, 140.365],
  ["M9", 229.058, 168.365],
  ["M9", 229.058, 174.365],
  ["M9", 229.058, 180.365],
  ["M9", 221.058, 168.365],
  ["M9", 221.058, 174.365],
  ["M9", 221.058, 180.365],
  ["M9", 269.058, 8.365],
  ["M9", 269.058, 14.365],
  ["M9", 269.058, 20.365],
  ["M9", 261.058, 8.365],
  ["M9", 261.058, 14.365],
  ["M9", 261.058, 20.365],
  ["M9", 269.058, 48.365],
  ["M9", 269.058, 54.365],
  ["M9", 269.058, 60.365],
  ["M9", 261.058, 48.365],
  ["M9", 261.058, 54.365],
  ["M9", 261.058, 60.365],
  ["M9", 269.058, 88.365],
  ["M9", 269.058, 94.365],
  ["M9", 269.058, 100.365],
  ["M9", 261.058, 88.365],
  ["M9", 261.058, 94.365],
  ["M9", 261.058, 100.365],
  ["M9", 269.058, 128.365],
  ["M9", 269.058, 134.365],
  ["M9", 269.058, 140.365],
  ["M9", 261.058, 128.365],
  ["M9", 261.058, 134.365],
  ["M9", 261.058, 140.365],
  ["M9", 269.058, 168.365],
  ["M9", 269.058, 174.365],
  ["M9", 269.058, 180.365],
  ["M9", 261.058, 168.365],
  ["M9", 261.058, 174.365],
  ["M9", 261.058, 180.365],
  ["M9", 309.058, 8.365],
  ["M9", 309.058, 14.365],
  ["M9", 309.058, 20.365],
  ["M9", 301.058, 8.365],
  ["M9", 301.058, 14.365],
  ["M9", 301.058, 20.365],
  ["M9", 309.058, 48.365],
  ["M9", 309.058, 54.365],
  ["M9", 309.058, 60.365],
  ["M9", 301.058, 48.365],
  ["M9", 301.058, 54.365],
  ["M9", 301.058, 60.365],
  ["M9", 309.058, 88.365],
  ["M9", 309.058, 94.365],
  ["M9", 309.058, 100.365],
  ["M9", 301.058, 88.365],
  ["M9", 301.058, 94.365],
  ["M9", 301.058, 100.365],
  ["M9", 309.058, 128.365],
  ["M9", 309.058, 134.365],
  ["M9", 309.058, 140.365],
  ["M9", 301.058, 128.365],
  ["M9", 301.058, 134.365],
  ["M9", 301.058, 140.365],
  ["M9", 309.058, 168.365],
  ["M9", 309.058, 174.365],
  ["M9", 309.058, 180.365],
  ["M9", 301.058, 168.365],
  ["M9", 301.058, 174.365],
  ["M9", 301.058, 180.365],
  ["M9", 349.058, 8.365],
  ["M9", 349.058, 14.365],
  ["M9", 349.058, 20.365],
  ["M9", 341.058, 8.365],
  ["M9", 341.058, 14.365],
  ["M9", 341.058, 20.365],
  ["M9", 349.058, 48.365],
  ["M9", 349.058, 54.365],
  ["M9", 349.058, 60.365],
  ["M9", 341.058, 48.365],
  ["M9", 341.058, 54.365],
  ["M9", 341.058, 60.365],
  ["M9", 349.058, 88.365],
  ["M9", 349.058, 94.365],
  ["M9", 349.058, 100.365],
  ["M9", 341.058, 88.365],
  ["M9", 341.058, 94.365],
  ["M9", 341.058, 100.365],
  ["M9", 349.058, 128.365],
  ["M9", 349.058, 134.365],
  ["M9", 349.058, 140.365],
  ["M9", 341.058, 128.365],
  ["M9", 341.058, 134.365],
  ["M9", 341.058, 140.365],
  ["M9", 349.058, 168.365],
  ["M9", 349.058, 174.365],
  ["M9", 349.058, 180.365],
  ["M9", 341.058, 168.365],
  ["M9", 341.058, 174.365],
  ["M9", 341.058, 180.365]
]
sources.VSS = [
  ["M9", 9.058, 28.365],
  ["M9", 9.058, 34.365],
  ["M9", 9.058, 40.365],
  ["M9", 9.058, 68.365],
  ["M9", 9.058, 74.365],
  ["M9", 9.058, 80.365],
  ["M9", 9.058, 108.365],
  ["M9", 9.058, 114.365],
  ["M9", 9.058, 120.365],
  ["M9", 9.058, 148.365],
  ["M9", 9.058, 154.365],
  ["M9", 9.058, 160.365],
  ["M9", 49.058, 28.365],
  ["M9", 49.058, 34.365],
  ["M9", 49.058, 40.365],
  ["M9", 41.058, 28.365],
  ["M9", 41.058, 34.365],
  ["M9", 41.058, 40.365],
  ["M9", 49.058, 68.365],
  ["M9", 49.058, 74.365],
  ["M9", 49.058, 80.365],
  ["M9", 41.058, 68.365],
  ["M9", 41.058, 74.365],
  ["M9", 41.058, 80.365],
  ["M9", 49.058, 108.365],
  ["M9", 49.058, 114.365],
  ["M9", 49.058, 120.365],
  ["M9", 41.058, 108.365],
  ["M9", 41.058, 114.365],
  ["M9", 41.058, 120.365],
  ["M9", 49.058, 148.365],
  ["M9", 49.058, 154.365],
  ["M9", 49.058, 160.365],
  ["M9", 41.058, 148.365],
  ["M9", 41.058, 154.365],
  ["M9", 41.058, 160.365],
  ["M9", 89.058, 28.365],
  ["M9", 89.058, 34.365],
  ["M9", 89.058, 40.365],
  ["M9", 81.058, 28.365],
  ["M9", 81.058, 34.365],
  ["M9", 81.058, 40.365],
  ["M9", 89.058, 68.365],
  ["M9", 89.058, 74.365],
  ["M9", 89.058, 80.365],
  ["M9", 81.058, 68.365],
  ["M9", 81.058, 74.365],
  ["M9", 81.058, 80.365],
  ["M9", 89.058, 108.365],
  ["M9", 89.058, 114.365],
  ["M9", 89.058, 120.365],
  ["M9", 81.058, 108.365],
  ["M9", 81.058, 114.365],
  ["M9", 81.058, 120.365],
  ["M9", 89.058, 148.365],
  ["M9", 89.058, 154.365],
  ["M9", 89.058, 160.365],
  ["M9", 81.058, 148.365],
  ["M9", 81.058, 154.365],
  ["M9", 81.058, 160.365],
  ["M9", 129.058, 28.365],
  ["M9", 129.058, 34.365],
  ["M9", 129.058, 40.365],
  ["M9", 121.058, 28.365],
  ["M9", 121.058, 34.365],
  ["M9", 121.058, 40.365],
  ["M9", 129.058, 68.365],
  ["M9", 129.058, 74.365],
  ["M9", 129.058, 80.365],
  ["M9", 121.058, 68.365],
  ["M9", 121.058, 74.365],
  ["M9", 121.058, 80.365],
  ["M9", 129.058, 108.365],
  ["M9", 129.058, 114.365],
  ["M9", 129.058, 120.365],
  ["M9", 121.058, 108.365],
  ["M9", 121.058, 114.365],
  ["M9", 121.058, 120.365],
  ["M9", 129.058, 148.365],
  ["M9", 129.058, 154.365],
  ["M9", 129.058, 160.365],
  ["M9", 121.058, 148.365],
  ["M9", 121.058, 154.365],
  ["M9", 121.058, 160.365],
  ["M9", 169.058, 28.365],
  ["M9", 169.058, 34.365],
  ["M9", 169.058, 40.365],
  ["M9", 161.058, 28.365],
  ["M9", 161.058, 34.365],
  ["M9", 161.058, 40.365],
  ["M9", 169.058, 68.365],
  ["M9", 169.058, 74.365],
  ["M9", 169.058, 80.365],
  ["M9", 161.058, 68.365],
  ["M9", 161.058, 74.365],
  ["M9", 161.058, 80.365],
  ["M9", 169.058, 108.365],
  ["M9", 169.058, 114.365],
  ["M9", 169.058, 120.365],
  ["M9", 161.058, 108.365],
  ["M9", 161.058, 114.365],
  ["M9", 161.058, 120.365],
  ["M9", 169.058, 148.365],
  ["M9", 169.058, 154.365],
  ["M9", 169.058, 160.365],
  ["M9", 161.058, 148.365],
  ["M9", 161.058, 154.365],
  ["M9", 161.058, 160.365],
  ["M9", 209.058, 28.365],
  ["M9", 209.058, 34.365],
  ["M9", 209.058, 40.365],
  ["M9", 201.058, 28.365],
  ["M9", 201.058, 34.365],
  ["M9", 201.058, 40.365],
  ["M9", 209.058, 68.365],
  ["M9", 209.058, 74.365],
  ["M9", 209.058, 80.365],
  ["M9", 201.058, 68.365],
  ["M9", 201.058, 74.365],
  ["M9", 201.058, 80.365],
  ["M9", 209.058, 108.365],
  ["M9", 209.058, 114.365],
  ["M9", 209.058, 120.365],
  ["M9", 201.058, 108.365],
  ["M9", 201.058, 114.365],
  ["M9", 201.058, 120.365],
  ["M9", 209.058, 148.365],
  ["M9", 209.058, 154.365],
  ["M9", 209.058, 160.365],
  ["M9", 201.058, 148.365],
  ["M9", 201.058, 154.365],
  ["M9", 201.058, 160.365],
  ["M9", 249.058, 28.365],
  ["M9", 249.058, 34.365],
  ["M9", 249.058, 40.365],
  ["M9", 241.058, 28.365],
  ["M9", 241.058, 34.365],
  ["M9", 241.058, 40.365],
  ["M9", 249.058, 68.365],
  ["M9", 249.058, 74.365],
  ["M9", 249.058, 80.365],
  ["M9", 241.058, 68.365],
  ["M9", 241.058, 74.365],
  ["M9", 241.058, 80.365],
  ["M9", 249.058, 108.365],
  ["M9", 249.058, 114.365],
  ["M9", 249.058, 120.365],
  ["M9", 241.058, 108.365],
  ["M9", 241.058, 114.365],
  ["M9", 241.058, 120.365],
  ["M9", 249.058, 148.365],
  ["M9", 249.058, 154.365],
  ["M9", 249.058, 160.365],
  ["M9", 241.058, 148.365],
  ["M9", 241.058, 154.365],
  ["M9", 241.058, 160.365],
  ["M9", 289.058, 28.365],
  ["M9", 289.058, 34.365],
  ["M9", 289.058, 40.365],
  ["M9", 281.058, 28.365],
  ["M9", 281.058, 34.365],
  ["M9", 281.058, 40.365],
  ["M9", 289.058, 68.365],
  ["M9", 289.058, 74.365],
  ["M9", 289.058, 80.365],
  ["M9", 281.058, 68.365],
  ["M9", 281.058, 74.365],
  ["M9", 281.058, 80.365],
  ["M9", 289.058, 108.365],
  ["M9", 289.058, 114.365],
  ["M9", 289.058, 120.365],
  ["M9", 281.058, 108.365],
  ["M9", 281.058, 114.365],
  ["M9", 281.058, 120.365],
  ["M9", 289.058, 148.365],
  ["M9", 289.058, 154.365],
  ["M9", 289.058, 160.365],
  ["M9", 281.058, 148.365],
  ["M9", 281.058, 154.365],
  ["M9", 281.058, 160.365],
  ["M9", 329.058, 28.365],
  ["M9", 329.058, 34.365],
  ["M9", 329.058, 40.365],
  ["M9", 321.058, 28.365],
  ["M9", 321.058, 34.365],
  ["M9", 321.058, 40.365],
  ["M9", 329.058, 68.365],
  ["M9", 329.058, 74.365],
  ["M9", 329.058, 80.365],
  ["M9", 321.058, 68.365],
  ["M9", 321.058, 74.365],
  ["M9", 321.058, 80.365],
  ["M9", 329.058, 108.365],
  ["M9", 329.058, 114.365],
  ["M9", 329.058, 120.365],
  ["M9", 321.058, 108.365],
  ["M9", 321.058, 114.365],
  ["M9", 321.058, 120.365],
  ["M9", 329.058, 148.365],
  ["M9", 329.058, 154.365],
  ["M9", 329.058, 160.365],
  ["M9", 321.058, 148.365],
  ["M9", 321.058, 154.365],
  ["M9", 321.058, 160.365],
  ["M9", 369.058, 28.365],
  ["M9", 369.058, 34.365],
  ["M9", 369.058, 40.365],
  ["M9", 361.058, 28.365],
  ["M9", 361.058, 34.365],
  ["M9", 361.058, 40.365],
  ["M9", 369.058, 68.365],
  ["M9", 369.058, 74.365],
  ["M9", 369.058, 80.365],
  ["M9", 361.058, 68.365],
  ["M9", 361.058, 74.365],
  ["M9", 361.058, 80.365],
  ["M9", 369.058, 108.365],
  ["M9", 369.058, 114.365],
  ["M9", 369.058, 120.365],
  ["M9", 361.058, 108.365],
  ["M9", 361.058, 114.365],
  ["M9", 361.058, 120.365],
  ["M9", 369.058, 148.365],
  ["M9", 369.058, 154.365],
  ["M9", 369.058, 160.365],
  ["M9", 361.058, 148.365],
  ["M9", 361.058, 154.365],
  ["M9", 361.058, 160.365]
]
