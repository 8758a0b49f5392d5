[power]
sources.VDD = [
  ["M9", 21.943, 2.520],
  ["M9", 21.943, 8.520],
  ["M9", 21.943, 14.520],
  ["M9", 13.943, 2.520],
  ["M9", 13.943, 8.520],
  ["M9", 13.943, 14.520],
  ["M9", 21.943, 42.520],
  ["M9", 21.943, 48.520],
  ["M9", 21.943, 54.520],
  ["M9", 13.943, 42.520],
  ["M9", 13.943, 48.520],
  ["M9", 13.943, 54.520],
  ["M9", 21.943, 82.520],
  ["M9", 21.943, 88.520],
  ["M9", 21.943, 94.520],
  ["M9", 13.943, 82.520],
  ["M9", 13.943, 88.520],
  ["M9", 13.943, 94.520],
  ["M9", 21.943, 122.520],
  ["M9", 21.943, 128.520],
  ["M9", 21.943, 134.520],
  ["M9", 13.943, 122.520],
  ["M9", 13.943, 128.520],
  ["M9", 13.943, 134.520],
  ["M9", 21.943, 162.520],
  ["M9", 21.943, 168.520],
  ["M9", 21.943, 174.520],
  ["M9", 13.943, 162.520],
  ["M9", 13.943, 168.520],
  ["M9", 13.943, 174.520],
  ["M9", 21.943, 202.520],
  ["M9", 21.943, 208.520],
  ["M9", 21.943, 214.520],
  ["M9", 13.943, 202.520],
  ["M9", 13.943, 208.520],
  ["M9", 13.943, 214.520],
  ["M9", 21.943, 242.520],
  ["M9", 21.943, 248.520],
  ["M9", 21.943, 254.520],
  ["M9", 13.943, 242.520],
  ["M9", 13.943, 248.520],
  ["M9", 13.943, 254.520],
  ["M9", 61.943, 2.520],
  ["M9", 61.943, 8.520],
  ["M9", 61.943, 14.520],
  ["M9", 53.943, 2.520],
  ["M9", 53.943, 8.520],
  ["M9", 53.943, 14.520],
  ["M9", 61.943, 42.520],
  ["M9", 61.943, 48.520],
  ["M9", 61.943, 54.520],
  ["M9", 53.943, 42.520],
  ["M9", 53.943, 48.520],
  ["M9", 53.943, 54.520],
  ["M9", 61.943, 82.520],
  ["M9", 61.943, 88.520],
  ["M9", 61.943, 94.520],
  ["M9", 53.943, 82.520],
  ["M9", 53.943, 88.520],
  ["M9", 53.943, 94.520],
  ["M9", 61.943, 122.520],
  ["M9", 61.943, 128.520],
  ["M9", 61.943, 134.520],
  ["M9", 53.943, 122.520],
  ["M9", 53.943, 128.520],
  ["M9", 53.943, 134.520],
  ["M9", 61.943, 162.520],
  ["M9", 61.943, 168.520],
  ["M9", 61.943, 174.520],
  ["M9", 53.943, 162.520],
  ["M9", 53.943, 168.520],
  ["M9", 53.943, 174.520],
  ["M9", 61.943, 202.520],
  ["M9", 61.943, 208.520],
  ["M9", 61.943, 214.520],
  ["M9", 53.943, 202.520],
  ["M9", 53.943, 208.520],
  ["M9", 53.943, 214.520],
  ["M9", 61.943, 242.520],
  ["M9", 61.943, 248.520],
  ["M9", 61.943, 254.520],
  ["M9", 53.943, 242.520],
  ["M9", 53.943, 248.520],
  ["M9", 53.943, 254.520],
  ["M9", 101.943, 2.520],
  ["M9", 101.943, 8.520],
  ["M9", 101.943, 14.520],
  ["M9", 93.943, 2.520],
  ["M9", 93.943, 8.520],
  ["M9", 93.943, 14.520],
  ["M9", 101.943, 42.520],
  ["M9", 101.943, 48.520],
  ["M9", 101.943, 54.520],
  ["M9", 93.943, 42.520],
  ["M9", 93.943, 48.520],
  ["M9", 93.943, 54.520],
  ["M9", 101.943, 82.520],
  ["M9", 101.943, 88.520],
  ["M9", 101.943, 94.520],
  ["M9", 93.943, 82.520],
  ["M9", 93.943, 88.520],
  ["M9", 93.943, 94.520],
  ["M9", 101.943, 122.520],
  ["M9", 101.943, 128.520],
  ["M9", 101.943, 134.520],
  ["M9", 93.943, 122.520],
  ["M9", 93.943, 128.520],
  ["M9", 93.943, 134.520],
  ["M9", 101.943, 162.520],
  ["M9", 101.943, 168.520],
  ["M9", 101.943, 174.520],
  ["M9", 93.943, 162.520],
  ["M9", 93.943, 168.520],
  ["M9", 93.943, 174.520],
  ["M9", 101.943, 202.520],
  ["M9", 101.943, 208.520],
  ["M9", 101.943, 214.520],
  ["M9", 93.943, 202.520],
  ["M9", 93.943, 208.520],
  ["M9", 93.943, 214.520],
  ["M9", 101.943, 242.520],
  ["M9", 101.943, 248.520],
  ["M9", 101.943, 254.520],
  ["M9", 93.943, 242.520],
  ["M9", 93.943, 248.520],
  ["M9", 93.943, 254.520],
  ["M9", 141.943, 2.520],
  ["M9", 141.943, 8.520],
  ["M9", 141.943, 14.520],
  ["M9", 133.943, 2.520],
  ["M9", 133.943, 8.520],
  ["M9", 133.943, 14.520],
  ["M9", 141.943, 42.520],
  ["M9", 141.943, 48.520],
  ["M9", 141.943, 54.520],
  ["M9", 133.943, 42.520],
  ["M9", 133.943, 48.520],
  ["M9", 133.943, 54.520],
  ["M9", 141.943, 82.520],
  ["M9", 141.943, 88.520],
  ["M9", 141.943, 94.520],
  ["M9", 133.943, 82.520],
  ["M9", 133.943, 88.520],
  ["M9", 133.943, 94.520],
  ["M9", 141.943, 122.520],
  ["M9", 141.943, 128.520],
  ["M9", 141.943, 134.520],
  ["M9", 133.943, 122.520],
  ["M9", 133.943, 128.520],
  ["M9", 133.943, 134.520],
  ["M9", 141.943, 162.520],
  ["M9", 141.943, 168.520],
  ["M9", 141.943, 174.520],
  ["M9", 133.943, 162.520],
  ["M9", 133.943, 168.520],
  ["M9", 133.943, 174.520],
  ["M9", 141.943, 202.520],
  ["M9", 141.943, 208.520],
  ["M9", 141.943, 214.520],
  ["M9", 133.943, 202.520],
  ["M9", 133.943, 208.520],
  ["M9", 133.943, 214.520],
  ["M9", 141.943, 242.520],
  ["M9", 141.943, 248.520],
  ["M9", 141.943, 254.520],
  ["M9", 133.943, 242.520],
  ["M9", 133.943, 248.520],
  ["M9", 133.943, 254.520],
  ["M9", 181.943, 2.520],
  ["M9", 181.943, 8.520],
  ["M9", 181.943, 14.520],
  ["M9", 173.943, 2.520],
  ["M9", 173.943, 8.520],
  ["M9", 173.943, 14.520],
  ["M9", 181.943, 42.520],
  ["M9", 181.943, 48.520],
  ["M9", 181.943, 54.520],
  ["M9", 173.943, 42.520],
  ["M9", 173.943, 48.520],
  ["M9", 173.943, 54.520],
  ["M9", 181.943, 82.520],
  ["M9", 181.943, 88.520],
  ["M9", 181.943, 94.520],
  ["M9", 173.943, 82.520],
  ["M9", 173.943, 88.520],
  ["M9", 173.943, 94.520],
  ["M9", 181.943, 122.520],
  ["M9", 181.943, 128.520],
  ["M9", 181.943, 134.520],
  ["M9", 173.943, 122.520],
  ["M9", 173.943, 128.520],
  ["M9", 173.943, 134.520],
  ["M9", 181.943, 162.520],
  ["M9", 181.943, 168.520],
  ["M9", 181.943, 174.520],
  ["M9", 173.943, 162.520],
  ["M9", 173.943, 168.520],
  ["M9", 173.943, 174.520],
  ["M9", 181.943, 202.520],
  ["M9", 181.943, 208.520],
  ["M9", 181.943, 214.520],
  ["M9", 173.943, 202.520],
  ["M9", 173.943, 208.520],
  ["M9", 173.943, 214.520],
  ["M9", 181.943, 242.520],
  ["M9", 181.943, 248.520],
  ["M9", 181.943, 254.520],
  ["M9", 173.943, 242.520],
  ["M9", 173.943, 248.520],
  ["M9", 173.943, 254.520],
  ["M9", 221.943, 2.520],
  ["M9", 221.943, 8.520],
  ["M9", 221.943, 14.520],
  ["M9", 213.943, 2.520],
  ["M9", 213.943, 8.520],
  ["M9", 213.943, 14.520],
  ["M9", 221.943, 42.520],
  ["M9", 221.943, 48.520],
  ["M9", 221.943, 54.520],
  ["M9", 213.943, 42.520],
  ["M9", 213.943, 48.520],
  ["M9", 213.943, 54.520],
  ["M9", 221.943, 82.520],
  ["M9", 221.943, 88.520],
  ["M9", 221.943, 94.520],
  ["M9", 213.943, 82.520],
  ["M9", 213.943, 88.520],
  ["M9", 213.943, 94.520],
  ["M9", 221.943, 122.520],
  ["M9", 221.943, 128.520],
  ["M9", 221.943, 134.520],
  ["M9", 213.943, 122.520],
  ["M9", 213.943, 128.520],
  ["M9", 213.943, 134.520],
  ["M9", 221.943, 162.520],
  ["M9", 221.943, 168.520],
  ["M9", 221.943, 174.520],
  ["M9", 213.943, 162.520],
  ["M9", 213.943, 168.520],
  ["M9", 213.943, 174.520],
  ["M9", 221.943, 202.520],
  ["M9", 221.943, 208.520],
  ["M9", 221.943, 214.520],
  ["M9", 213.943, 202.520],
  ["M9", 213.943, 208.520],
  ["M9", 213.943, 214.520],
  ["M9", 221.943, 242.520],
  ["M9", 221.943, 248.520],
  ["M9", 221.943, 254.520],
  ["M9", 213.943, 242.520],
  ["M9", 213.943, 248.520],
  ["M9", 213.943, 254.520],
  ["M9", 261.943, 2.520],
  ["M9", 261.943, 8.520],
  ["M9", 261.943, 14.520],
  ["M9", 253.943, 2.520],
  ["M9", 253.943, 8.520],
  ["M9", 253.943, 14.520],
  ["M9", 261.943, 42.520],
  ["M9", 261.943, 48.520],
  ["M9", 261.943, 54.520],
  ["M9", 253.943, 42.520],
  ["M9", 253.943, 48.520],
  ["M9", 253.943, 54.520],
  ["M9", 261.943, 82.520],
  ["M9", 261.943, 88.520],
  ["M9", 261.943, 94.520],
  ["M9", 253.943, 82.520],
  ["M9", 253.943, 88.520],
  ["M9", 253.943, 94.520],
  ["M9", 261.943, 122.520],
  ["M9", 261.943, 128.520],
  ["M9", 261.943, 134.520],
  ["M9", 253.943, 122.520],
  ["M9", 253.943, 128.520],
  ["M9", 253.943, 134.520],
  ["M9", 261.943, 162.520],
  ["M9", 261.943, 168.520],
  ["M9", 261.943, 174.520],
  ["M9", 253.943, 162.520],
  ["M9", 253.943, 168.520],
  ["M9", 253.943, 174.520],
  ["M9", 261.943, 202.520],
  ["M9", 261.943, 208.520],
  ["M9", 261.943, 214.520],
  ["M9", 253.943, 202.520],
  ["M9", 253.943, 208.520],
  ["M9", 253.943, 214.520],
  ["M9", 261.943, 242.520],
  ["M9", 261.943, 248.520],
  ["M9", 261.943, 254.520],
  ["M9", 253.943, 242.520],
  ["M9", 253.943, 248.520],
  ["M9", 253.943, 254.520]
]
sources.VSS = [
  ["M9", 41.943, 22.520],
  ["M9", 41.943, 28.520],
  ["M9", 41.943, 34.520],
  ["M9", 33.943, 22.520],
  ["M9", 33.943, 28.520],
  ["M9", 33.943, 34.520],
  ["M9", 41.943, 62.520],
  ["M9", 41.943, 68.520],
  ["M9", 41.943, 74.520],
  ["M9", 33.943, 62.520],
  ["M9", 33.943, 68.520],
  ["M9", 33.943, 74.520],
  ["M9", 41.943, 102.520],
  ["M9", 41.943, 108.520],
  ["M9", 41.943, 114.520],
  ["M9", 33.943, 102.520],
  ["M9", 33.943, 108.520],
  ["M9", 33.943, 114.520],
  ["M9", 41.943, 142.520],
  ["M9", 41.943, 148.520],
  ["M9", 41.943, 154.520],
  ["M9", 33.943, 142.520],
  ["M9", 33.943, 148.520],
  ["M9", 33.943, 154.520],
  ["M9", 41.943, 182.520],
  ["M9", 41.943, 188.520],
  ["M9", 41.943, 194.520],
  ["M9", 33.943, 182.520],
  ["M9", 33.943, 188.520],
  ["M9", 33.943, 194.520],
  ["M9", 41.943, 222.520],
  ["M9", 41.943, 228.520],
  ["M9", 41.943, 234.520],
  ["M9", 33.943, 222.520],
  ["M9", 33.943, 228.520],
  ["M9", 33.943, 234.520],
  ["M9", 81.943, 22.520],
  ["M9", 81.943, 28.520],
  ["M9", 81.943, 34.520],
  ["M9", 73.943, 22.520],
  ["M9", 73.943, 28.520],
  ["M9", 73.943, 34.520],
  ["M9", 81.943, 62.520],
  ["M9", 81.943, 68.520],
  ["M9", 81.943, 74.520],
  ["M9", 73.943, 62.520],
  ["M9", 73.943, 68.520],
  ["M9", 73.943, 74.520],
  ["M9", 81.943, 102.520],
  ["M9", 81.943, 108.520],
  ["M9", 81.943, 114.520],
  ["M9", 73.943, 102.520],
  ["M9", 73.943, 108.520],
  ["M9", 73.943, 114.520],
  ["M9", 81.943, 142.520],
  ["M9", 81.943, 148.520],
  ["M9", 81.943, 154.520],
  ["M9", 73.943, 142.520],
  ["M9", 73.943, 148.520],
  ["M9", 73.943, 154.520],
  ["M9", 81.943, 182.520],
  ["M9", 81.943, 188.520],
  ["M9", 81.943, 194.520],
  ["M9", 73.943, 182.520],
  ["M9", 73.943, 188.520],
  ["M9", 73.943, 194.520],
  ["M9", 81.943, 222.520],
  ["M9", 81.943, 228.520],
  ["M9", 81.943, 234.520],
  ["M9", 73.943, 222.520],
  ["M9", 73.943, 228.520],
  ["M9", 73.943, 234.520],
  ["M9", 121.943, 22.520],
  ["M9", 121.943, 28.520],
  ["M9", 121.943, 34.520],
  ["M9", 113.943, 22.520],
  ["M9", 113.943, 28.520],
  ["M9", 113.943, 34.520],
  ["M9", 121.943, 62.520],
  ["M9", 121.943, 68.520],
  ["M9", 121.943, 74.520],
  ["M9", 113.943, 62.520],
  ["M9", 113.943, 68.520],
  ["M9", 113.943, 74.520],
  ["M9", 121.943, 102.520],
  ["M9", 121.943, 108.520],
  ["M9", 121.943, 114.520],
  ["M9", 113.943, 102.520],
  ["M9", 113.943, 108.520],
  ["M9", 113.943, 114.520],
  ["M9", 121.943, 142.520],
  ["M9", 121.943, 148.520],
  ["M9", 121.943, 154.520],
  ["M9", 113.943, 142.520],
  ["M9", 113.943, 148.520],
  ["M9", 113.943, 154.520],
  ["M9", 121.943, 182.520],
  ["M9", 121.943, 188.520],
  ["M9", 121.943, 194.520],
  ["M9", 113.943, 182.520],
  ["M9", 113.943, 188.520],
  ["M9", 113.943, 194.520],
  ["M9", 121.943, 222.520],
  ["M9", 121.943, 228.520],
  ["M9", 121.943, 234.520],
  ["M9", 113.943, 222.520],
  ["M9", 113.943, 228.520],
  ["M9", 113.943, 234.520],
  ["M9", 161.943, 22.520],
  ["M9", 161.943, 28.520],
  ["M9", 161.943, 34.520],
  ["M9", 153.943, 22.520],
  ["M9", 153.943, 28.520],
  ["M9", 153.943, 34.520],
  ["M9", 161.943, 62.520],
  ["M9", 161.943, 68.520],
  ["M9", 161.943, 74.520],
  ["M9", 153.943, 62.520],
  ["M9", 153.943, 68.520],
  ["M9", 153.943, 74.520],
  ["M9", 161.943, 102.520],
  ["M9", 161.943, 108.520],
  ["M9", 161.943, 114.520],
  ["M9", 153.943, 102.520],
  ["M9", 153.943, 108.520],
  ["M9", 153.943, 114.520],
  ["M9", 161.943, 142.520],
  ["M9", 161.943, 148.520],
  ["M9", 161.943, 154.520],
  ["M9", 153.943, 142.520],
  ["M9", 153.943, 148.520],
  ["M9", 153.943, 154.520],
  ["M9", 161.943, 182.520],
  ["M9", 161.943, 188.520],
  ["M9", 161.943, 194.520],
  ["M9", 153.943, 182.520],
  ["M9", 153.943, 188.520],
  ["M9", 153.943, 194.520],
  ["M9", 161.943, 222.520],
  ["M9", 161.943, 228.520],
  ["M9", 161.943, 234.520],
  ["M9", 153.943, 222.520],
  ["M9", 153.943, 228.520],
  ["M9", 153.943, 234.520],
  ["M9", 201.943, 22.520],
  ["M9", 201.943, 28.520],
  ["M9", 201.943, 34.520],
  ["M9", 193.943, 22.520],
  ["M9", 193.943, 28.520],
  ["M9", 193.943, 34.520],
  ["M9", 201.943, 62.520],
  ["M9", 201.943, 68.520],
  ["M9", 201.943, 74.520],
  ["M9", 193.943, 62.520],
  ["M9", 193.943, 68.520],
  ["M9", 193.943, 74.520],
  ["M9", 201.943, 102.520],
  ["M9", 201.943, 108.520],
  ["M9", 201.943, 114.520],
  ["M9", 193.943, 102.520],
  ["M9", 193.943, 108.520],
  ["M9", 193.943, 114.520],
  ["M9", 201.943, 142.520],
  ["M9", 201.943, 148.520],
  ["M9", 201.943, 154.520],
  ["M9", 193.943, 142.520],
  ["M9", 193.943, 148.520],
  ["M9", 193.943, 154.520],
  ["M9", 201.943, 182.520],
  ["M9", 201.943, 188.520],
  ["M9", 201.943, 194.520],
  ["M9", 193.943, 182.520],
  ["M9", 193.943, 188.520],
  ["M9", 193.943, 194.520],
  ["M9", 201.943, 222.520],
  ["M9", 201.943, 228.520],
  ["M9", 201.943, 234.520],
  ["M9", 193.943, 222.520],
  ["M9", 193.943, 228.520],
  ["M9", 193.943, 234.520],
  ["M9", 241.943, 22.520],
  ["M9", 241.943, 28.520],
  ["M9", 241.943, 34.520],
  ["M9", 233.943, 22.520],
  ["M9", 233.943, 28.520],
  ["M9", 233.943, 34.520],
  ["M9", 241.943, 62.520],
  ["M9", 241.943, 68.520],
  ["M9", 241.943, 74.520],
  ["M9", 233.943, 62.520],
  ["M9", 233.943, 68.520],
  ["M9", 233.943, 74.520],
  ["M9", 241.943, 102.520],
  ["M9", 241.943, 108.520],
  ["M9", 241.943, 114.520],
  ["M9", 233.943, 102.520],
  ["M9", 233.943, 108.520],
  ["M9", 233.943, 114.520],
  ["M9", 241.943, 142.520],
  ["M9", 241.943, 148.520],
  ["M9", 241.943, 154.520],
  ["M9", 233.943, 142.520],
  ["M9", 233.943, 148.520],
  ["M9", 233.943, 154.520],
  ["M9", 241.943, 182.520],
  ["M9", 241.943, 188.520],
  ["M9", 241.943, 194.520],
  ["M9", 233.943, 182.520],
  ["M9", 233.943, 188.520],
  ["M9", 233.943, 194.520],
  ["M9", 241.943, 222.520],
  ["M9", 241.943, 228.520],
  ["M9", 241.943, 234.520],
  ["M9", 233.943, 222.520],
  ["M9", 233.943, 228.520],
  ["M9", 233.943, 234.520]
]
