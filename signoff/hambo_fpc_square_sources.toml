[power]
sources.VDD = [
  ["M9", 13.943, 32.520],
  ["M9", 13.943, 38.520],
  ["M9", 13.943, 44.520],
  ["M9", 5.943, 32.520],
  ["M9", 5.943, 38.520],
  ["M9", 5.943, 44.520],
  ["M9", 13.943, 72.520],
  ["M9", 13.943, 78.520],
  ["M9", 13.943, 84.520],
  ["M9", 5.943, 72.520],
  ["M9", 5.943, 78.520],
  ["M9", 5.943, 84.520],
  ["M9", 13.943, 112.520],
  ["M9", 13.943, 118.520],
  ["M9", 13.943, 124.520],
  ["M9", 5.943, 112.520],
  ["M9", 5.943, 118.520],
  ["M9", 5.943, 124.520],
  ["M9", 13.943, 152.520],
  ["M9", 13.943, 158.520],
  ["M9", 13.943, 164.520],
  ["M9", 5.943, 152.520],
  ["M9", 5.943, 158.520],
  ["M9", 5.943, 164.520],
  ["M9", 13.943, 192.520],
  ["M9", 13.943, 198.520],
  ["M9", 13.943, 204.520],
  ["M9", 5.943, 192.520],
  ["M9", 5.943, 198.520],
  ["M9", 5.943, 204.520],
  ["M9", 13.943, 232.520],
  ["M9", 13.943, 238.520],
  ["M9", 13.943, 244.520],
  ["M9", 5.943, 232.520],
  ["M9", 5.943, 238.520],
  ["M9", 5.943, 244.520],
  ["M9", 53.943, 32.520],
  ["M9", 53.943, 38.520],
  ["M9", 53.943, 44.520],
  ["M9", 45.943, 32.520],
  ["M9", 45.943, 38.520],
  ["M9", 45.943, 44.520],
  ["M9", 53.943, 72.520],
  ["M9", 53.943, 78.520],
  ["M9", 53.943, 84.520],
  ["M9", 45.943, 72.520],
  ["M9", 45.943, 78.520],
  ["M9", 45.943, 84.520],
  ["M9", 53.943, 112.520],
  ["M9", 53.943, 118.520],
  ["M9", 53.943, 124.520],
  ["M9", 45.943, 112.520],
  ["M9", 45.943, 118.520],
  ["M9", 45.943, 124.520],
  ["M9", 53.943, 152.520],
  ["M9", 53.943, 158.520],
  ["M9", 53.943, 164.520],
  ["M9", 45.943, 152.520],
  ["M9", 45.943, 158.520],
  ["M9", 45.943, 164.520],
  ["M9", 53.943, 192.520],
  ["M9", 53.943, 198.520],
  ["M9", 53.943, 204.520],
  ["M9", 45.943, 192.520],
  ["M9", 45.943, 198.520],
  ["M9", 45.943, 204.520],
  ["M9", 53.943, 232.520],
  ["M9", 53.943, 238.520],
  ["M9", 53.943, 244.520],
  ["M9", 45.943, 232.520],
  ["M9", 45.943, 238.520],
  ["M9", 45.943, 244.520],
  ["M9", 93.943, 32.520],
  ["M9", 93.943, 38.520],
  ["M9", 93.943, 44.520],
  ["M9", 85.943, 32.520],
  ["M9", 85.943, 38.520],
  ["M9", 85.943, 44.520],
  ["M9", 93.943, 72.520],
  ["M9", 93.943, 78.520],
  ["M9", 93.943, 84.520],
  ["M9", 85.943, 72.520],
  ["M9", 85.943, 78.520],
  ["M9", 85.943, 84.520],
  ["M9", 93.943, 112.520],
  ["M9", 93.943, 118.520],
  ["M9", 93.943, 124.520],
  ["M9", 85.943, 112.520],
  ["M9", 85.943, 118.520],
  ["M9", 85.943, 124.520],
  ["M9", 93.943, 152.520],
  ["M9", 93.943, 158.520],
  ["M9", 93.943, 164.520],
  ["M9", 85.943, 152.520],
  ["M9", 85.943, 158.520],
  ["M9", 85.943, 164.520],
  ["M9", 93.943, 192.520],
  ["M9", 93.943, 198.520],
  ["M9", 93.943, 204.520],
  ["M9", 85.943, 192.520],
  ["M9", 85.943, 198.520],
  ["M9", 85.943, 204.520],
  ["M9", 93.943, 232.520],
  ["M9", 93.943, 238.520],
  ["M9", 93.943, 244.520],
  ["M9", 85.943, 232.520],
  ["M9", 85.943, 238.520],
  ["M9", 85.943, 244.520],
  ["M9", 133.943, 32.520],
  ["M9", 133.943, 38.520],
  ["M9", 133.943, 44.520],
  ["M9", 125.943, 32.520],
  ["M9", 125.943, 38.520],
  ["M9", 125.943, 44.520],
  ["M9", 133.943, 72.520],
  ["M9", 133.943, 78.520],
  ["M9", 133.943, 84.520],
  ["M9", 125.943, 72.520],
  ["M9", 125.943, 78.520],
  ["M9", 125.943, 84.520],
  ["M9", 133.943, 112.520],
  ["M9", 133.943, 118.520],
  ["M9", 133.943, 124.520],
  ["M9", 125.943, 112.520],
  ["M9", 125.943, 118.520],
  ["M9", 125.943, 124.520],
  ["M9", 133.943, 152.520],
  ["M9", 133.943, 158.520],
  ["M9", 133.943, 164.520],
  ["M9", 125.943, 152.520],
  ["M9", 125.943, 158.520],
  ["M9", 125.943, 164.520],
  ["M9", 133.943, 192.520],
  ["M9", 133.943, 198.520],
  ["M9", 133.943, 204.520],
  ["M9", 125.943, 192.520],
  ["M9", 125.943, 198.520],
  ["M9", 125.943, 204.520],
  ["M9", 133.943, 232.520],
  ["M9", 133.943, 238.520],
  ["M9", 133.943, 244.520],
  ["M9", 125.943, 232.520],
  ["M9", 125.943, 238.520],
  ["M9", 125.943, 244.520],
  ["M9", 173.943, 32.520],
  ["M9", 173.943, 38.520],
  ["M9", 173.943, 44.520],
  ["M9", 165.943, 32.520],
  ["M9", 165.943, 38.520],
  ["M9", 165.943, 44.520],
  ["M9", 173.943, 72.520],
  ["M9", 173.943, 78.520],
  ["M9", 173.943, 84.520],
  ["M9", 165.943, 72.520],
  ["M9", 165.943, 78.520],
  ["M9", 165.943, 84.520],
  ["M9", 173.943, 112.520],
  ["M9", 173.943, 118.520],
  ["M9", 173.943, 124.520],
  ["M9", 165.943, 112.520],
  ["M9", 165.943, 118.520],
  ["M9", 165.943, 124.520],
  ["M9", 173.943, 152.520],
  ["M9", 173.943, 158.520],
  ["M9", 173.943, 164.520],
  ["M9", 165.943, 152.520],
  ["M9", 165.943, 158.520],
  ["M9", 165.943, 164.520],
  ["M9", 173.943, 192.520],
  ["M9", 173.943, 198.520],
  ["M9", 173.943, 204.520],
  ["M9", 165.943, 192.520],
  ["M9", 165.943, 198.520],
  ["M9", 165.943, 204.520],
  ["M9", 173.943, 232.520],
  ["M9", 173.943, 238.520],
  ["M9", 173.943, 244.520],
  ["M9", 165.943, 232.520],
  ["M9", 165.943, 238.520],
  ["M9", 165.943, 244.520],
  ["M9", 213.943, 32.520],
  ["M9", 213.943, 38.520],
  ["M9", 213.943, 44.520],
  ["M9", 205.943, 32.520],
  ["M9", 205.943, 38.520],
  ["M9", 205.943, 44.520],
  ["M9", 213.943, 72.520],
  ["M9", 213.943, 78.520],
  ["M9", 213.943, 84.520],
  ["M9", 205.943, 72.520],
  ["M9", 205.943, 78.520],
  ["M9", 205.943, 84.520],
  ["M9", 213.943, 112.520],
  ["M9", 213.943, 118.520],
  ["M9", 213.943, 124.520],
  ["M9", 205.943, 112.520],
  ["M9", 205.943, 118.520],
  ["M9", 205.943, 124.520],
  ["M9", 213.943, 152.520],
  ["M9", 213.943, 158.520],
  ["M9", 213.943, 164.520],
  ["M9", 205.943, 152.520],
  ["M9", 205.943, 158.520],
  ["M9", 205.943, 164.520],
  ["M9", 213.943, 192.520],
  ["M9", 213.943, 198.520],
  ["M9", 213.943, 204.520],
  ["M9", 205.943, 192.520],
  ["M9", 205.943, 198.520],
  ["M9", 205.943, 204.520],
  ["M9", 213.943, 232.520],
  ["M9", 213.943, 238.520],
  ["M9", 213.943, 244.520],
  ["M9", 205.943, 232.520],
  ["M9", 205.943, 238.520],
  ["M9", 205.943, 244.520],
  ["M9", 253.943, 32.520],
  ["M9", 253.943, 38.520],
  ["M9", 253.943, 44.520],
  ["M9", 245.943, 32.520],
  ["M9", 245.943, 38.520],
  ["M9", 245.943, 44.520],
  ["M9", 253.943, 72.520],
  ["M9", 253.943, 78.520],
  ["M9", 253.943, 84.520],
  ["M9", 245.943, 72.520],
  ["M9", 245.943, 78.520],
  ["M9", 245.943, 84.520],
  ["M9", 253.943, 112.520],
  ["M9", 253.943, 118.520],
  ["M9", 253.943, 124.520],
  ["M9", 245.943, 112.520],
  ["M9", 245.943, 118.520],
  ["M9", 245.943, 124.520],
  ["M9", 253.943, 152.520],
  ["M9", 253.943, 158.520],
  ["M9", 253.943, 164.520],
  ["M9", 245.943, 152.520],
  ["M9", 245.943, 158.520],
  ["M9", 245.943, 164.520],
  ["M9", 253.943, 192.520],
  ["M9", 253.943, 198.520],
  ["M9", 253.943, 204.520],
  ["M9", 245.943, 192.520],
  ["M9", 245.943, 198.520],
  ["M9", 245.943, 204.520],
  ["M9", 253.943, 232.520],
  ["M9", 253.943, 238.520],
  ["M9", 253.943, 244.520],
  ["M9", 245.943, 232.520],
  ["M9", 245.943, 238.520],
  ["M9", 245.943, 244.520]
]
sources.VSS = [
  ["M9", 33.943, 12.520],
  ["M9", 33.943, 18.520],
  ["M9", 33.943, 24.520],
  ["M9", 25.943, 12.520],
  ["M9", 25.943, 18.520],
  ["M9", 25.943, 24.520],
  ["M9", 33.943, 52.520],
  ["M9", 33.943, 58.520],
  ["M9", 33.943, 64.520],
  ["M9", 25.943, 52.520],
  ["M9", 25.943, 58.520],
  ["M9", 25.943, 64.520],
  ["M9", 33.943, 92.520],
  ["M9", 33.943, 98.520],
  ["M9", 33.943, 104.520],
  ["M9", 25.943, 92.520],
  ["M9", 25.943, 98.520],
  ["M9", 25.943, 104.520],
  ["M9", 33.943, 132.520],
  ["M9", 33.943, 138.520],
  ["M9", 33.943, 144.520],
  ["M9", 25.943, 132.520],
  ["M9", 25.943, 138.520],
  ["M9", 25.943, 144.520],
  ["M9", 33.943, 172.520],
  ["M9", 33.943, 178.520],
  ["M9", 33.943, 184.520],
  ["M9", 25.943, 172.520],
  ["M9", 25.943, 178.520],
  ["M9", 25.943, 184.520],
  ["M9", 33.943, 212.520],
  ["M9", 33.943, 218.520],
  ["M9", 33.943, 224.520],
  ["M9", 25.943, 212.520],
  ["M9", 25.943, 218.520],
  ["M9", 25.943, 224.520],
  ["M9", 73.943, 12.520],
  ["M9", 73.943, 18.520],
  ["M9", 73.943, 24.520],
  ["M9", 65.943, 12.520],
  ["M9", 65.943, 18.520],
  ["M9", 65.943, 24.520],
  ["M9", 73.943, 52.520],
  ["M9", 73.943, 58.520],
  ["M9", 73.943, 64.520],
  ["M9", 65.943, 52.520],
  ["M9", 65.943, 58.520],
  ["M9", 65.943, 64.520],
  ["M9", 73.943, 92.520],
  ["M9", 73.943, 98.520],
  ["M9", 73.943, 104.520],
  ["M9", 65.943, 92.520],
  ["M9", 65.943, 98.520],
  ["M9", 65.943, 104.520],
  ["M9", 73.943, 132.520],
  ["M9", 73.943, 138.520],
  ["M9", 73.943, 144.520],
  ["M9", 65.943, 132.520],
  ["M9", 65.943, 138.520],
  ["M9", 65.943, 144.520],
  ["M9", 73.943, 172.520],
  ["M9", 73.943, 178.520],
  ["M9", 73.943, 184.520],
  ["M9", 65.943, 172.520],
  ["M9", 65.943, 178.520],
  ["M9", 65.943, 184.520],
  ["M9", 73.943, 212.520],
  ["M9", 73.943, 218.520],
  ["M9", 73.943, 224.520],
  ["M9", 65.943, 212.520],
  ["M9", 65.943, 218.520],
  ["M9", 65.943, 224.520],
  ["M9", 113.943, 12.520],
  ["M9", 113.943, 18.520],
  ["M9", 113.943, 24.520],
  ["M9", 105.943, 12.520],
  ["M9", 105.943, 18.520],
  ["M9", 105.943, 24.520],
  ["M9", 113.943, 52.520],
  ["M9", 113.943, 58.520],
  ["M9", 113.943, 64.520],
  ["M9", 105.943, 52.520],
  ["M9", 105.943, 58.520],
  ["M9", 105.943, 64.520],
  ["M9", 113.943, 92.520],
  ["M9", 113.943, 98.520],
  ["M9", 113.943, 104.520],
  ["M9", 105.943, 92.520],
  ["M9", 105.943, 98.520],
  ["M9", 105.943, 104.520],
  ["M9", 113.943, 132.520],
  ["M9", 113.943, 138.520],
  ["M9", 113.943, 144.520],
  ["M9", 105.943, 132.520],
  ["M9", 105.943, 138.520],
  ["M9", 105.943, 144.520],
  ["M9", 113.943, 172.520],
  ["M9", 113.943, 178.520],
  ["M9", 113.943, 184.520],
  ["M9", 105.943, 172.520],
  ["M9", 105.943, 178.520],
  ["M9", 105.943, 184.520],
  ["M9", 113.943, 212.520],
  ["M9", 113.943, 218.520],
  ["M9", 113.943, 224.520],
  ["M9", 105.943, 212.520],
  ["M9", 105.943, 218.520],
  ["M9", 105.943, 224.520],
  ["M9", 153.943, 12.520],
  ["M9", 153.943, 18.520],
  ["M9", 153.943, 24.520],
  ["M9", 145.943, 12.520],
  ["M9", 145.943, 18.520],
  ["M9", 145.943, 24.520],
  ["M9", 153.943, 52.520],
  ["M9", 153.943, 58.520],
  ["M9", 153.943, 64.520],
  ["M9", 145.943, 52.520],
  ["M9", 145.943, 58.520],
  ["M9", 145.943, 64.520],
  ["M9", 153.943, 92.520],
  ["M9", 153.943, 98.520],
  ["M9", 153.943, 104.520],
  ["M9", 145.943, 92.520],
  ["M9", 145.943, 98.520],
  ["M9", 145.943, 104.520],
  ["M9", 153.943, 132.520],
  ["M9", 153.943, 138.520],
  ["M9", 153.943, 144.520],
  ["M9", 145.943, 132.520],
  ["M9", 145.943, 138.520],
  ["M9", 145.943, 144.520],
  ["M9", 153.943, 172.520],
  ["M9", 153.943, 178.520],
  ["M9", 153.943, 184.520],
  ["M9", 145.943, 172.520],
  ["M9", 145.943, 178.520],
  ["M9", 145.943, 184.520],
  ["M9", 153.943, 212.520],
  ["M9", 153.943, 218.520],
  ["M9", 153.943, 224.520],
  ["M9", 145.943, 212.520],
  ["M9", 145.943, 218.520],
  ["M9", 145.943, 224.520],
  ["M9", 193.943, 12.520],
  ["M9", 193.943, 18.520],
  ["M9", 193.943, 24.520],
  ["M9", 185.943, 12.520],
  ["M9", 185.943, 18.520],
  ["M9", 185.943, 24.520],
  ["M9", 193.943, 52.520],
  ["M9", 193.943, 58.520],
  ["M9", 193.943, 64.520],
  ["M9", 185.943, 52.520],
  ["M9", 185.943, 58.520],
  ["M9", 185.943, 64.520],
  ["M9", 193.943, 92.520],
  ["M9", 193.943, 98.520],
  ["M9", 193.943, 104.520],
  ["M9", 185.943, 92.520],
  ["M9", 185.943, 98.520],
  ["M9", 185.943, 104.520],
  ["M9", 193.943, 132.520],
  ["M9", 193.943, 138.520],
  ["M9", 193.943, 144.520],
  ["M9", 185.943, 132.520],
  ["M9", 185.943, 138.520],
  ["M9", 185.943, 144.520],
  ["M9", 193.943, 172.520],
  ["M9", 193.943, 178.520],
  ["M9", 193.943, 184.520],
  ["M9", 185.943, 172.520],
  ["M9", 185.943, 178.520],
  ["M9", 185.943, 184.520],
  ["M9", 193.943, 212.520],
  ["M9", 193.943, 218.520],
  ["M9", 193.943, 224.520],
  ["M9", 185.943, 212.520],
  ["M9", 185.943, 218.520],
  ["M9", 185.943, 224.520],
  ["M9", 233.943, 12.520],
  ["M9", 233.943, 18.520],
  ["M9", 233.943, 24.520],
  ["M9", 225.943, 12.520],
  ["M9", 225.943, 18.520],
  ["M9", 225.943, 24.520],
  ["M9", 233.943, 52.520],
  ["M9", 233.943, 58.520],
  ["M9", 233.943, 64.520],
  ["M9", 225.943, 52.520],
  ["M9", 225.943, 58.520],
  ["M9", 225.943, 64.520],
  ["M9", 233.943, 92.520],
  ["M9", 233.943, 98.520],
  ["M9", 233.943, 104.520],
  ["M9", 225.943, 92.520],
  ["M9", 225.943, 98.520],
  ["M9", 225.943, 104.520],
  ["M9", 233.943, 132.520],
  ["M9", 233.943, 138.520],
  ["M9", 233.943, 144.520],
  ["M9", 225.943, 132.520],
  ["M9", 225.943, 138.520],
  ["M9", 225.943, 144.520],
  ["M9", 233.943, 172.520],
  ["M9", 233.943, 178.520],
  ["M9", 233.943, 184.520],
  ["M9", 225.943, 172.520],
  ["M9", 225.943, 178.520],
  ["M9", 225.943, 184.520],
  ["M9", 233.943, 212.520],
  ["M9", 233.943, 218.520],
  ["M9", 233.943, 224.520],
  ["M9", 225.943, 212.520],
  ["M9", 225.943, 218.520],
  ["M9", 225.943, 224.520],
  ["M9", 273.943, 12.520],
  ["M9", 273.943, 18.520],
  ["M9", 273.943, 24.520],
  ["M9", 265.943, 12.520],
  ["M9", 265.943, 18.520],
  ["M9", 265.943, 24.520],
  ["M9", 273.943, 52.520],
  ["M9", 273.943, 58.520],
  ["M9", 273.943, 64.520],
  ["M9", 265.943, 52.520],
  ["M9", 265.943, 58.520],
  ["M9", 265.943, 64.520],
  ["M9", 273.943, 92.520],
  ["M9", 273.943, 98.520],
  ["M9", 273.943, 104.520],
  ["M9", 265.943, 92.520],
  ["M9", 265.943, 98.520],
  ["M9", 265.943, 104.520],
  ["M9", 273.943, 132.520],
  ["M9", 273.943, 138.520],
  ["M9", 273.943, 144.520],
  ["M9", 265.943, 132.520],
  ["M9", 265.943, 138.520],
  ["M9", 265.943, 144.520],
  ["M9", 273.943, 172.520],
  ["M9", 273.943, 178.520],
  ["M9", 273.943, 184.520],
  ["M9", 265.943, 172.520],
  ["M9", 265.943, 178.520],
  ["M9", 265.943, 184.520],
  ["M9", 273.943, 212.520],
  ["M9", 273.943, 218.520],
  ["M9", 273.943, 224.520],
  ["M9", 265.943, 212.520],
  ["M9", 265.943, 218.520],
  ["M9", 265.943, 224.520]
]
