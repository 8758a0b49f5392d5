[power]
sources.VDD = [
  ["M9", 9.794, 8.365],
  ["M9", 9.794, 14.365],
  ["M9", 9.794, 20.365],
  ["M9", 1.794, 8.365],
  ["M9", 1.794, 14.365],
  ["M9", 1.794, 20.365],
  ["M9", 9.794, 48.365],
  ["M9", 9.794, 54.365],
  ["M9", 9.794, 60.365],
  ["M9", 1.794, 48.365],
  ["M9", 1.794, 54.365],
  ["M9", 1.794, 60.365],
  ["M9", 9.794, 88.365],
  ["M9", 9.794, 94.365],
  ["M9", 9.794, 100.365],
  ["M9", 1.794, 88.365],
  ["M9", 1.794, 94.365],
  ["M9", 1.794, 100.365],
  ["M9", 9.794, 128.365],
  ["M9", 9.794, 134.365],
  ["M9", 9.794, 140.365],
  ["M9", 1.794, 128.365],
  ["M9", 1.794, 134.365],
  ["M9", 1.794, 140.365],
  ["M9", 9.794, 168.365],
  ["M9", 9.794, 174.365],
  ["M9", 9.794, 180.365],
  ["M9", 1.794, 168.365],
  ["M9", 1.794, 174.365],
  ["M9", 1.794, 180.365],
  ["M9", 49.794, 8.365],
  ["M9", 49.794, 14.365],
  ["M9", 49.794, 20.365],
  ["M9", 41.794, 8.365],
  ["M9", 41.794, 14.365],
  ["M9", 41.794, 20.365],
  ["M9", 49.794, 48.365],
  ["M9", 49.794, 54.365],
  ["M9", 49.794, 60.365],
  ["M9", 41.794, 48.365],
  ["M9", 41.794, 54.365],
  ["M9", 41.794, 60.365],
  ["M9", 49.794, 88.365],
  ["M9", 49.794, 94.365],
  ["M9", 49.794, 100.365],
  ["M9", 41.794, 88.365],
  ["M9", 41.794, 94.365],
  ["M9", 41.794, 100.365],
  ["M9", 49.794, 128.365],
  ["M9", 49.794, 134.365],
  ["M9", 49.794, 140.365],
  ["M9", 41.794, 128.365],
  ["M9", 41.794, 134.365],
  ["M9", 41.794, 140.365],
  ["M9", 49.794, 168.365],
  ["M9", 49.794, 174.365],
  ["M9", 49.794, 180.365],
  ["M9", 41.794, 168.365],
  ["M9", 41.794, 174.365],
  ["M9", 41.794, 180.365],
  ["M9", 89.794, 8.365],
  ["M9", 89.794, 14.365],
  ["M9", 89.794, 20.365],
  ["M9", 81.794, 8.365],
  ["M9", 81.794, 14.365],
  ["M9", 81.794, 20.365],
  ["M9", 89.794, 48.365],
  ["M9", 89.794, 54.365],
  ["M9", 89.794, 60.365],
  ["M9", 81.794, 48.365],
  ["M9", 81.794, 54.365],
  ["M9", 81.794, 60.365],
  ["M9", 89.794, 88.365],
  ["M9", 89.794, 94.365],
  ["M9", 89.794, 100.365],
  ["M9", 81.794, 88.365],
  ["M9", 81.794, 94.365],
  ["M9", 81.794, 100.365],
  ["M9", 89.794, 128.365],
  ["M9", 89.794, 134.365],
  ["M9", 89.794, 140.365],
  ["M9", 81.794, 128.365],
  ["M9", 81.794, 134.365],
  ["M9", 81.794, 140.365],
  ["M9", 89.794, 168.365],
  ["M9", 89.794, 174.365],
  ["M9", 89.794, 180.365],
  ["M9", 81.794, 168.365],
  ["M9", 81.794, 174.365],
  ["M9", 81.794, 180.365],
  ["M9", 129.794, 8.365],
  ["M9", 129.794, 14.365],
  ["M9", 129.794, 20.365],
  ["M9", 121.794, 8.365],
  ["M9", 121.794, 14.365],
  ["M9", 121.794, 20.365],
  ["M9", 129.794, 48.365],
  ["M9", 129.794, 54.365],
  ["M9", 129.794, 60.365],
  ["M9", 121.794, 48.365],
  ["M9", 121.794, 54.365],
  ["M9", 121.794, 60.365],
  ["M9", 129.794, 88.365],
  ["M9", 129.794, 94.365],
  ["M9", 129.794, 100.365],
  ["M9", 121.794, 88.365],
  ["M9", 121.794, 94.365],
  ["M9", 121.794, 100.365],
  ["M9", 129.794, 128.365],
  ["M9", 129.794, 134.365],
  ["M9", 129.794, 140.365],
  ["M9", 121.794, 128.365],
  ["M9", 121.794, 134.365],
  ["M9", 121.794, 140.365],
  ["M9", 129.794, 168.365],
  ["M9", 129.794, 174.365],
  ["M9", 129.794, 180.365],
  ["M9", 121.794, 168.365],
  ["M9", 121.794, 174.365],
  ["M9", 121.794, 180.365],
  ["M9", 169.794, 8.365],
  ["M9", 169.794, 14.365],
  ["M9", 169.794, 20.365],
  ["M9", 161.794, 8.365],
  ["M9", 161.794, 14.365],
  ["M9", 161.794, 20.365],
  ["M9", 169.794, 48.365],
  ["M9", 169.794, 54.365],
  ["M9", 169.794, 60.365],
  ["M9", 161.794, 48.365],
  ["M9", 161.794, 54.365],
  ["M9", 161.794, 60.365],
  ["M9", 169.794, 88.365],
  ["M9", 169.794, 94.365],
  ["M9", 169.794, 100.365],
  ["M9", 161.794, 88.365],
  ["M9", 161.794, 94.365],
  ["M9", 161.794, 100.365],
  ["M9", 169.794, 128.365],
  ["M9", 169.794, 134.365],
  ["M9", 169.794, 140.365],
  ["M9", 161.794, 128.365],
  ["M9", 161.794, 134.365],
  ["M9", 161.794, 140.365],
  ["M9", 169.794, 168.365],
  ["M9", 169.794, 174.365],
  ["M9", 169.794, 180.365],
  ["M9", 161.794, 168.365],
  ["M9", 161.794, 174.365],
  ["M9", 161.794, 180.365],
  ["M9", 209.794, 8.365],
  ["M9", 209.794, 14.365],
  ["M9", 209.794, 20.365],
  ["M9", 201.794, 8.365],
  ["M9", 201.794, 14.365],
  ["M9", 201.794, 20.365],
  ["M9", 209.794, 48.365],
  ["M9", 209.794, 54.365],
  ["M9", 209.794, 60.365],
  ["M9", 201.794, 48.365],
  ["M9", 201.794, 54.365],
  ["M9", 201.794, 60.365],
  ["M9", 209.794, 88.365],
  ["M9", 209.794, 94.365],
  ["M9", 209.794, 100.365],
  ["M9", 201.794, 88.365],
  ["M9", 201.794, 94.365],
  ["M9", 201.794, 100.365],
  ["M9", 209.794, 128.365],
  ["M9", 209.794, 134.365],
  ["M9", 209.794, 140.365],
  ["M9", 201.794, 128.365],
  ["M9", 201.794, 134.365],
  ["M9", 201.794, 140.365],
  ["M9", 209.794, 168.365],
  ["M9", 209.794, 174.365],
  ["M9", 209.794, 180.365],
  ["M9", 201.794, 168.365],
  ["M9", 201.794, 174.365],
  ["M9", 201.794, 180.365],
  ["M9", 249.794, 8.365],
  ["M9", 249.794, 14.365],
  ["M9", 249.794, 20.365],
  ["M9", 241.794, 8.365],
  ["M9", 241.794, 14.365],
  ["M9", 241.794, 20.365],
  ["M9", 249.794, 48.365],
  ["M9", 249.794, 54.365],
  ["M9", 249.794, 60.365],
  ["M9", 241.794, 48.365],
  ["M9", 241.794, 54.365],
  ["M9", 241.794, 60.365],
  ["M9", 249.794, 88.365],
  ["M9", 249.794, 94.365],
  ["M9", 249.794, 100.365],
  ["M9", 241.794, 88.365],
  ["M9", 241.794, 94.365],
  ["M9", 241.794, 100.365],
  ["M9", 249.794, 128.365],
  ["M9", 249.794, 134.365],
  ["M9", 249.794, 140.365],
  ["M9", 241.794, 128.365],
  ["M9", 241.794, 134.365],
  ["M9", 241.794, 140.365],
  ["M9", 249.794, 168.365],
  ["M9", 249.794, 174.365],
  ["M9", 249.794, 180.365],
  ["M9", 241.794, 168.365],
  ["M9", 241.794, 174.365],
  ["M9", 241.794, 180.365],
  ["M9", 289.794, 8.365],
  ["M9", 289.794, 14.365],
  ["M9", 289.794, 20.365],
  ["M9", 281.794, 8.365],
  ["M9", 281.794, 14.365],
  ["M9", 281.794, 20.365],
  ["M9", 289.794, 48.365],
  ["M9", 289.794, 54.365],
  ["M9", 289.794, 60.365],
  ["M9", 281.794, 48.365],
  ["M9", 281.794, 54.365],
  ["M9", 281.794, 60.365],
  ["M9", 289.794, 88.365],
  ["M9", 289.794, 94.365],
  ["M9", 289.794, 100.365],
  ["M9", 281.794, 88.365],
  ["M9", 281.794, 94.365],
  ["M9", 281.794, 100.365],
  ["M9", 289.794, 128.365],
  ["M9", 289.794, 134.365],
  ["M9", 289.794, 140.365],
  ["M9", 281.794, 128.365],
  ["M9", 281.794, 134.365],
  ["M9", 281.794, 140.365],
  ["M9", 289.794, 168.365],
  ["M9", 289.794, 174.365],
  ["M9", 289.794, 180.365],
  ["M9", 281.794, 168.365],
  ["M9", 281.794, 174.365],
  ["M9", 281.794, 180.365],
  ["M9", 329.794, 8.365],
  ["M9", 329.794, 14.365],
  ["M9", 329.794, 20.365],
  ["M9", 321.794, 8.365],
  ["M9", 321.794, 14.365],
  ["M9", 321.794, 20.365],
  ["M9", 329.794, 48.365],
  ["M9", 329.794, 54.365],
  ["M9", 329.794, 60.365],
  ["M9", 321.794, 48.365],
  ["M9", 321.794, 54.365],
  ["M9", 321.794, 60.365],
  ["M9", 329.794, 88.365],
  ["M9", 329.794, 94.365],
  ["M9", 329.794, 100.365],
  ["M9", 321.794, 88.365],
  ["M9", 321.794, 94.365],
  ["M9", 321.794, 100.365],
  ["M9", 329.794, 128.365],
  ["M9", 329.794, 134.365],
  ["M9", 329.794, 140.365],
  ["M9", 321.794, 128.365],
  ["M9", 321.794, 134.365],
  ["M9", 321.794, 140.365],
  ["M9", 329.794, 168.365],
  ["M9", 329.794, 174.365],
  ["M9", 329.794, 180.365],
  ["M9", 321.794, 168.365],
  ["M9", 321.794, 174.365],
  ["M9", 321.794, 180.365],
  ["M9", 369.794, 8.365],
  ["M9", 369.794, 14.365],
  ["M9", 369.794, 20.365],
  ["M9", 361.794, 8.365],
  ["M9", 361.794, 14.365],
  ["M9", 361.794, 20.365],
  ["M9", 369.794, 48.365],
  ["M9", 369.794, 54.365],
  ["M9", 369.794, 60.365],
  ["M9", 361.794, 48.365],
  ["M9", 361.794, 54.365],
  ["M9", 361.794, 60.365],
  ["M9", 369.794, 88.365],
  ["M9", 369.794, 94.365],
  ["M9", 369.794, 100.365],
  ["M9", 361.794, 88.365],
  ["M9", 361.794, 94.365],
  ["M9", 361.794, 100.365],
  ["M9", 369.794, 128.365],
  ["M9", 369.794, 134.365],
  ["M9", 369.794, 140.365],
  ["M9", 361.794, 128.365],
  ["M9", 361.794, 134.365],
  ["M9", 361.794, 140.365],
  ["M9", 369.794, 168.365],
  ["M9", 369.794, 174.365],
  ["M9", 369.794, 180.365],
  ["M9", 361.794, 168.365],
  ["M9", 361.794, 174.365],
  ["M9", 361.794, 180.365],
  ["M9", 409.794, 8.365],
  ["M9", 409.794, 14.365],
  ["M9", 409.794, 20.365],
  ["M9", 401.794, 8.365],
  ["M9", 401.794, 14.365],
  ["M9", 401.794, 20.365],
  ["M9", 409.794, 48.365],
  ["M9", 409.794, 54.365],
  ["M9", 409.794, 60.365],
  ["M9", 401.794, 48.365],
  ["M9", 401.794, 54.365],
  ["M9", 401.794, 60.365],
  ["M9", 409.794, 88.365],
  ["M9", 409.794, 94.365],
  ["M9", 409.794, 100.365],
  ["M9", 401.794, 88.365],
  ["M9", 401.794, 94.365],
  ["M9", 401.794, 100.365],
  ["M9", 409.794, 128.365],
  ["M9", 409.794, 134.365],
  ["M9", 409.794, 140.365],
  ["M9", 401.794, 128.365],
  ["M9", 401.794, 134.365],
  ["M9", 401.794, 140.365],
  ["M9", 409.794, 168.365],
  ["M9", 409.794, 174.365],
  ["M9", 409.794, 180.365],
  ["M9", 401.794, 168.365],
  ["M9", 401.794, 174.365],
  ["M9", 401.794, 180.365]
]
sources.VSS = [
  ["M9", 29.794, 28.365],
  ["M9", 29.794, 34.365],
  ["M9", 29.794, 40.365],
  ["M9", 21.794, 28.365],
  ["M9", 21.794, 34.365],
  ["M9", 21.794, 40.365],
  ["M9", 29.794, 68.365],
  ["M9", 29.794, 74.365],
  ["M9", 29.794, 80.365],
  ["M9", 21.794, 68.365],
  ["M9", 21.794, 74.365],
  ["M9", 21.794, 80.365],
  ["M9", 29.794, 108.365],
  ["M9", 29.794, 114.365],
  ["M9", 29.794, 120.365],
  ["M9", 21.794, 108.365],
  ["M9", 21.794, 114.365],
  ["M9", 21.794, 120.365],
  ["M9", 29.794, 148.365],
  ["M9", 29.794, 154.365],
  ["M9", 29.794, 160.365],
  ["M9", 21.794, 148.365],
  ["M9", 21.794, 154.365],
  ["M9", 21.794, 160.365],
  ["M9", 69.794, 28.365],
  ["M9", 69.794, 34.365],
  ["M9", 69.794, 40.365],
  ["M9", 61.794, 28.365],
  ["M9", 61.794, 34.365],
  ["M9", 61.794, 40.365],
  ["M9", 69.794, 68.365],
  ["M9", 69.794, 74.365],
  ["M9", 69.794, 80.365],
  ["M9", 61.794, 68.365],
  ["M9", 61.794, 74.365],
  ["M9", 61.794, 80.365],
  ["M9", 69.794, 108.365],
  ["M9", 69.794, 114.365],
  ["M9", 69.794, 120.365],
  ["M9", 61.794, 108.365],
  ["M9", 61.794, 114.365],
  ["M9", 61.794, 120.365],
  ["M9", 69.794, 148.365],
  ["M9", 69.794, 154.365],
  ["M9", 69.794, 160.365],
  ["M9", 61.794, 148.365],
  ["M9", 61.794, 154.365],
  ["M9", 61.794, 160.365],
  ["M9", 109.794, 28.365],
  ["M9", 109.794, 34.365],
  ["M9", 109.794, 40.365],
  ["M9", 101.794, 28.365],
  ["M9", 101.794, 34.365],
  ["M9", 101.794, 40.365],
  ["M9", 109.794, 68.365],
  ["M9", 109.794, 74.365],
  ["M9", 109.794, 80.365],
  ["M9", 101.794, 68.365],
  ["M9", 101.794, 74.365],
  ["M9", 101.794, 80.365],
  ["M9", 109.794, 108.365],
  ["M9", 109.794, 114.365],
  ["M9", 109.794, 120.365],
  ["M9", 101.794, 108.365],
  ["M9", 101.794, 114.365],
  ["M9", 101.794, 120.365],
  ["M9", 109.794, 148.365],
  ["M9", 109.794, 154.365],
  ["M9", 109.794, 160.365],
  ["M9", 101.794, 148.365],
  ["M9", 101.794, 154.365],
  ["M9", 101.794, 160.365],
  ["M9", 149.794, 28.365],
  ["M9", 149.794, 34.365],
  ["M9", 149.794, 40.365],
  ["M9", 141.794, 28.365],
  ["M9", 141.794, 34.365],
  ["M9", 141.794, 40.365],
  ["M9", 149.794, 68.365],
  ["M9", 149.794, 74.365],
  ["M9", 149.794, 80.365],
  ["M9", 141.794, 68.365],
  ["M9", 141.794, 74.365],
  ["M9", 141.794, 80.365],
  ["M9", 149.794, 108.365],
  ["M9", 149.794, 114.365],
  ["M9", 149.794, 120.365],
  ["M9", 141.794, 108.365],
  ["M9", 141.794, 114.365],
  ["M9", 141.794, 120.365],
  ["M9", 149.794, 148.365],
  ["M9", 149.794, 154.365],
  ["M9", 149.794, 160.365],
  ["M9", 141.794, 148.365],
  ["M9", 141.794, 154.365],
  ["M9", 141.794, 160.365],
  ["M9", 189.794, 28.365],
  ["M9", 189.794, 34.365],
  ["M9", 189.794, 40.365],
  ["M9", 181.794, 28.365],
  ["M9", 181.794, 34.365],
  ["M9", 181.794, 40.365],
  ["M9", 189.794, 68.365],
  ["M9", 189.794, 74.365],
  ["M9", 189.794, 80.365],
  ["M9", 181.794, 68.365],
  ["M9", 181.794, 74.365],
  ["M9", 181.794, 80.365],
  ["M9", 189.794, 108.365],
  ["M9", 189.794, 114.365],
  ["M9", 189.794, 120.365],
  ["M9", 181.794, 108.365],
  ["M9", 181.794, 114.365],
  ["M9", 181.794, 120.365],
  ["M9", 189.794, 148.365],
  ["M9", 189.794, 154.365],
  ["M9", 189.794, 160.365],
  ["M9", 181.794, 148.365],
  ["M9", 181.794, 154.365],
  ["M9", 181.794, 160.365],
  ["M9", 229.794, 28.365],
  ["M9", 229.794, 34.365],
  ["M9", 229.794, 40.365],
  ["M9", 221.794, 28.365],
  ["M9", 221.794, 34.365],
  ["M9", 221.794, 40.365],
  ["M9", 229.794, 68.365],
  ["M9", 229.794, 74.365],
  ["M9", 229.794, 80.365],
  ["M9", 221.794, 68.365],
  ["M9", 221.794, 74.365],
  ["M9", 221.794, 80.365],
  ["M9", 229.794, 108.365],
  ["M9", 229.794, 114.365],
  ["M9", 229.794, 120.365],
  ["M9", 221.794, 108.365],
  ["M9", 221.794, 114.365],
  ["M9", 221.794, 120.365],
  ["M9", 229.794, 148.365],
  ["M9", 229.794, 154.365],
  ["M9", 229.794, 160.365],
  ["M9", 221.794, 148.365],
  ["M9", 221.794, 154.365],
  ["M9", 221.794, 160.365],
  ["M9", 269.794, 28.365],
  ["M9", 269.794, 34.365],
  ["M9", 269.794, 40.365],
  ["M9", 261.794, 28.365],
  ["M9", 261.794, 34.365],
  ["M9", 261.794, 40.365],
  ["M9", 269.794, 68.365],
  ["M9", 269.794, 74.365],
  ["M9", 269.794, 80.365],
  ["M9", 261.794, 68.365],
  ["M9", 261.794, 74.365],
  ["M9", 261.794, 80.365],
  ["M9", 269.794, 108.365],
  ["M9", 269.794, 114.365],
  ["M9", 269.794, 120.365],
  ["M9", 261.794, 108.365],
  ["M9", 261.794, 114.365],
  ["M9", 261.794, 120.365],
  ["M9", 269.794, 148.365],
  ["M9", 269.794, 154.365],
  ["M9", 269.794, 160.365],
  ["M9", 261.794, 148.365],
  ["M9", 261.794, 154.365],
  ["M9", 261.794, 160.365],
  ["M9", 309.794, 28.365],
  ["M9", 309.794, 34.365],
  ["M9", 309.794, 40.365],
  ["M9", 301.794, 28.365],
  ["M9", 301.794, 34.365],
  ["M9", 301.794, 40.365],
  ["M9", 309.794, 68.365],
  ["M9", 309.794, 74.365],
  ["M9", 309.794, 80.365],
  ["M9", 301.794, 68.365],
  ["M9", 301.794, 74.365],
  ["M9", 301.794, 80.365],
  ["M9", 309.794, 108.365],
  ["M9", 309.794, 114.365],
  ["M9", 309.794, 120.365],
  ["M9", 301.794, 108.365],
  ["M9", 301.794, 114.365],
  ["M9", 301.794, 120.365],
  ["M9", 309.794, 148.365],
  ["M9", 309.794, 154.365],
  ["M9", 309.794, 160.365],
  ["M9", 301.794, 148.365],
  ["M9", 301.794, 154.365],
  ["M9", 301.794, 160.365],
  ["M9", 349.794, 28.365],
  ["M9", 349.794, 34.365],
  ["M9", 349.794, 40.365],
  ["M9", 341.794, 28.365],
  ["M9", 341.794, 34.365],
  ["M9", 341.794, 40.365],
  ["M9", 349.794, 68.365],
  ["M9", 349.794, 74.365],
  ["M9", 349.794, 80.365],
  ["M9", 341.794, 68.365],
  ["M9", 341.794, 74.365],
  ["M9", 341.794, 80.365],
  ["M9", 349.794, 108.365],
  ["M9", 349.794, 114.365],
  ["M9", 349.794, 120.365],
  ["M9", 341.794, 108.365],
  ["M9", 341.794, 114.365],
  ["M9", 341.794, 120.365],
  ["M9", 349.794, 148.365],
  ["M9", 349.794, 154.365],
  ["M9", 349.794, 160.365],
  ["M9", 341.794, 148.365],
  ["M9", 341.794, 154.365],
  ["M9", 341.794, 160.365],
  ["M9", 389.794, 28.365],
  ["M9", 389.794, 34.365],
  ["M9", 389.794, 40.365],
  ["M9", 381.794, 28.365],
  ["M9", 381.794, 34.365],
  ["M9", 381.794, 40.365],
  ["M9", 389.794, 68.365],
  ["M9", 389.794, 74.365],
  ["M9", 389.794, 80.365],
  ["M9", 381.794, 68.365],
  ["M9", 381.794, 74.365],
  ["M9", 381.794, 80.365],
  ["M9", 389.794, 108.365],
  ["M9", 389.794, 114.365],
  ["M9", 389.794, 120.365],
  ["M9", 381.794, 108.365],
  ["M9", 381.794, 114.365],
  ["M9", 381.794, 120.365],
  ["M9", 389.794, 148.365],
  ["M9", 389.794, 154.365],
  ["M9", 389.794, 160.365],
  ["M9", 381.794, 148.365],
  ["M9", 381.794, 154.365],
  ["M9", 381.794, 160.365]
]
