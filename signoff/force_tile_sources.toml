[power]
sources.VDD = [
  ["M5", 0.492, 12.000],
  ["M5", 0.492, 20.000],
  ["M5", 0.492, 28.000],
  ["M5", 0.492, 36.000],
  ["M5", 0.492, 4.000],
  ["M5", 0.492, 44.000],
  ["M5", 0.492, 52.000],
  ["M5", 11.292, 12.000],
  ["M5", 11.292, 20.000],
  ["M5", 11.292, 28.000],
  ["M5", 11.292, 36.000],
  ["M5", 11.292, 4.000],
  ["M5", 11.292, 44.000],
  ["M5", 11.292, 52.000],
  ["M5", 16.692, 12.000],
  ["M5", 16.692, 20.000],
  ["M5", 16.692, 28.000],
  ["M5", 16.692, 36.000],
  ["M5", 16.692, 4.000],
  ["M5", 16.692, 44.000],
  ["M5", 16.692, 52.000],
  ["M5", 22.092, 12.000],
  ["M5", 22.092, 20.000],
  ["M5", 22.092, 28.000],
  ["M5", 22.092, 36.000],
  ["M5", 22.092, 4.000],
  ["M5", 22.092, 44.000],
  ["M5", 22.092, 52.000],
  ["M5", 27.492, 12.000],
  ["M5", 27.492, 20.000],
  ["M5", 27.492, 28.000],
  ["M5", 27.492, 36.000],
  ["M5", 27.492, 4.000],
  ["M5", 27.492, 44.000],
  ["M5", 27.492, 52.000],
  ["M5", 32.892, 12.000],
  ["M5", 32.892, 20.000],
  ["M5", 32.892, 28.000],
  ["M5", 32.892, 36.000],
  ["M5", 32.892, 4.000],
  ["M5", 32.892, 44.000],
  ["M5", 32.892, 52.000],
  ["M5", 38.292, 12.000],
  ["M5", 38.292, 20.000],
  ["M5", 38.292, 28.000],
  ["M5", 38.292, 36.000],
  ["M5", 38.292, 4.000],
  ["M5", 38.292, 44.000],
  ["M5", 38.292, 52.000],
  ["M5", 43.692, 12.000],
  ["M5", 43.692, 20.000],
  ["M5", 43.692, 28.000],
  ["M5", 43.692, 36.000],
  ["M5", 43.692, 4.000],
  ["M5", 43.692, 44.000],
  ["M5", 43.692, 52.000],
  ["M5", 49.092, 12.000],
  ["M5", 49.092, 20.000],
  ["M5", 49.092, 28.000],
  ["M5", 49.092, 36.000],
  ["M5", 49.092, 4.000],
  ["M5", 49.092, 44.000],
  ["M5", 49.092, 52.000],
  ["M5", 5.892, 12.000],
  ["M5", 5.892, 20.000],
  ["M5", 5.892, 28.000],
  ["M5", 5.892, 36.000],
  ["M5", 5.892, 4.000],
  ["M5", 5.892, 44.000],
  ["M5", 5.892, 52.000],
  ["M5", 54.492, 12.000],
  ["M5", 54.492, 20.000],
  ["M5", 54.492, 28.000],
  ["M5", 54.492, 36.000],
  ["M5", 54.492, 4.000],
  ["M5", 54.492, 44.000],
  ["M5", 54.492, 52.000],
  ["M5", 59.892, 12.000],
  ["M5", 59.892, 20.000],
  ["M5", 59.892, 28.000],
  ["M5", 59.892, 36.000],
  ["M5", 59.892, 4.000],
  ["M5", 59.892, 44.000],
  ["M5", 59.892, 52.000]
]
sources.VSS = [
  ["M5", 0.300, 16.000],
  ["M5", 0.300, 24.000],
  ["M5", 0.300, 32.000],
  ["M5", 0.300, 40.000],
  ["M5", 0.300, 48.000],
  ["M5", 0.300, 56.000],
  ["M5", 0.300, 8.000],
  ["M5", 11.100, 16.000],
  ["M5", 11.100, 24.000],
  ["M5", 11.100, 32.000],
  ["M5", 11.100, 40.000],
  ["M5", 11.100, 48.000],
  ["M5", 11.100, 56.000],
  ["M5", 11.100, 8.000],
  ["M5", 16.500, 16.000],
  ["M5", 16.500, 24.000],
  ["M5", 16.500, 32.000],
  ["M5", 16.500, 40.000],
  ["M5", 16.500, 48.000],
  ["M5", 16.500, 56.000],
  ["M5", 16.500, 8.000],
  ["M5", 21.900, 16.000],
  ["M5", 21.900, 24.000],
  ["M5", 21.900, 32.000],
  ["M5", 21.900, 40.000],
  ["M5", 21.900, 48.000],
  ["M5", 21.900, 56.000],
  ["M5", 21.900, 8.000],
  ["M5", 27.300, 16.000],
  ["M5", 27.300, 24.000],
  ["M5", 27.300, 32.000],
  ["M5", 27.300, 40.000],
  ["M5", 27.300, 48.000],
  ["M5", 27.300, 56.000],
  ["M5", 27.300, 8.000],
  ["M5", 32.700, 16.000],
  ["M5", 32.700, 24.000],
  ["M5", 32.700, 32.000],
  ["M5", 32.700, 40.000],
  ["M5", 32.700, 48.000],
  ["M5", 32.700, 56.000],
  ["M5", 32.700, 8.000],
  ["M5", 38.100, 16.000],
  ["M5", 38.100, 24.000],
  ["M5", 38.100, 32.000],
  ["M5", 38.100, 40.000],
  ["M5", 38.100, 48.000],
  ["M5", 38.100, 56.000],
  ["M5", 38.100, 8.000],
  ["M5", 43.500, 16.000],
  ["M5", 43.500, 24.000],
  ["M5", 43.500, 32.000],
  ["M5", 43.500, 40.000],
  ["M5", 43.500, 48.000],
  ["M5", 43.500, 56.000],
  ["M5", 43.500, 8.000],
  ["M5", 48.900, 16.000],
  ["M5", 48.900, 24.000],
  ["M5", 48.900, 32.000],
  ["M5", 48.900, 40.000],
  ["M5", 48.900, 48.000],
  ["M5", 48.900, 56.000],
  ["M5", 48.900, 8.000],
  ["M5", 5.700, 16.000],
  ["M5", 5.700, 24.000],
  ["M5", 5.700, 32.000],
  ["M5", 5.700, 40.000],
  ["M5", 5.700, 48.000],
  ["M5", 5.700, 56.000],
  ["M5", 5.700, 8.000],
  ["M5", 54.300, 16.000],
  ["M5", 54.300, 24.000],
  ["M5", 54.300, 32.000],
  ["M5", 54.300, 40.000],
  ["M5", 54.300, 48.000],
  ["M5", 54.300, 56.000],
  ["M5", 54.300, 8.000],
  ["M5", 59.700, 16.000],
  ["M5", 59.700, 24.000],
  ["M5", 59.700, 32.000],
  ["M5", 59.700, 40.000],
  ["M5", 59.700, 48.000],
  ["M5", 59.700, 56.000],
  ["M5", 59.700, 8.000]
]
