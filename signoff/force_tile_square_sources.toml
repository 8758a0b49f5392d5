[power]
sources.VDD = [
  ["M5", 0.588, 100.000],
  ["M5", 0.588, 12.000],
  ["M5", 0.588, 20.000],
  ["M5", 0.588, 28.000],
  ["M5", 0.588, 36.000],
  ["M5", 0.588, 4.000],
  ["M5", 0.588, 44.000],
  ["M5", 0.588, 52.000],
  ["M5", 0.588, 60.000],
  ["M5", 0.588, 68.000],
  ["M5", 0.588, 76.000],
  ["M5", 0.588, 84.000],
  ["M5", 0.588, 92.000],
  ["M5", 11.388, 100.000],
  ["M5", 11.388, 12.000],
  ["M5", 11.388, 20.000],
  ["M5", 11.388, 28.000],
  ["M5", 11.388, 36.000],
  ["M5", 11.388, 4.000],
  ["M5", 11.388, 44.000],
  ["M5", 11.388, 52.000],
  ["M5", 11.388, 60.000],
  ["M5", 11.388, 68.000],
  ["M5", 11.388, 76.000],
  ["M5", 11.388, 84.000],
  ["M5", 11.388, 92.000],
  ["M5", 16.788, 100.000],
  ["M5", 16.788, 12.000],
  ["M5", 16.788, 20.000],
  ["M5", 16.788, 28.000],
  ["M5", 16.788, 36.000],
  ["M5", 16.788, 4.000],
  ["M5", 16.788, 44.000],
  ["M5", 16.788, 52.000],
  ["M5", 16.788, 60.000],
  ["M5", 16.788, 68.000],
  ["M5", 16.788, 76.000],
  ["M5", 16.788, 84.000],
  ["M5", 16.788, 92.000],
  ["M5", 22.188, 100.000],
  ["M5", 22.188, 12.000],
  ["M5", 22.188, 20.000],
  ["M5", 22.188, 28.000],
  ["M5", 22.188, 36.000],
  ["M5", 22.188, 4.000],
  ["M5", 22.188, 44.000],
  ["M5", 22.188, 52.000],
  ["M5", 22.188, 60.000],
  ["M5", 22.188, 68.000],
  ["M5", 22.188, 76.000],
  ["M5", 22.188, 84.000],
  ["M5", 22.188, 92.000],
  ["M5", 27.588, 100.000],
  ["M5", 27.588, 12.000],
  ["M5", 27.588, 20.000],
  ["M5", 27.588, 28.000],
  ["M5", 27.588, 36.000],
  ["M5", 27.588, 4.000],
  ["M5", 27.588, 44.000],
  ["M5", 27.588, 52.000],
  ["M5", 27.588, 60.000],
  ["M5", 27.588, 68.000],
  ["M5", 27.588, 76.000],
  ["M5", 27.588, 84.000],
  ["M5", 27.588, 92.000],
  ["M5", 32.988, 100.000],
  ["M5", 32.988, 12.000],
  ["M5", 32.988, 20.000],
  ["M5", 32.988, 28.000],
  ["M5", 32.988, 36.000],
  ["M5", 32.988, 4.000],
  ["M5", 32.988, 44.000],
  ["M5", 32.988, 52.000],
  ["M5", 32.988, 60.000],
  ["M5", 32.988, 68.000],
  ["M5", 32.988, 76.000],
  ["M5", 32.988, 84.000],
  ["M5", 32.988, 92.000],
  ["M5", 38.388, 100.000],
  ["M5", 38.388, 12.000],
  ["M5", 38.388, 20.000],
  ["M5", 38.388, 28.000],
  ["M5", 38.388, 36.000],
  ["M5", 38.388, 4.000],
  ["M5", 38.388, 44.000],
  ["M5", 38.388, 52.000],
  ["M5", 38.388, 60.000],
  ["M5", 38.388, 68.000],
  ["M5", 38.388, 76.000],
  ["M5", 38.388, 84.000],
  ["M5", 38.388, 92.000],
  ["M5", 5.988, 100.000],
  ["M5", 5.988, 12.000],
  ["M5", 5.988, 20.000],
  ["M5", 5.988, 28.000],
  ["M5", 5.988, 36.000],
  ["M5", 5.988, 4.000],
  ["M5", 5.988, 44.000],
  ["M5", 5.988, 52.000],
  ["M5", 5.988, 60.000],
  ["M5", 5.988, 68.000],
  ["M5", 5.988, 76.000],
  ["M5", 5.988, 84.000],
  ["M5", 5.988, 92.000]
]
sources.VSS = [
  ["M5", 0.300, 16.000],
  ["M5", 0.300, 24.000],
  ["M5", 0.300, 32.000],
  ["M5", 0.300, 40.000],
  ["M5", 0.300, 48.000],
  ["M5", 0.300, 56.000],
  ["M5", 0.300, 64.000],
  ["M5", 0.300, 72.000],
  ["M5", 0.300, 8.000],
  ["M5", 0.300, 80.000],
  ["M5", 0.300, 88.000],
  ["M5", 0.300, 96.000],
  ["M5", 11.100, 16.000],
  ["M5", 11.100, 24.000],
  ["M5", 11.100, 32.000],
  ["M5", 11.100, 40.000],
  ["M5", 11.100, 48.000],
  ["M5", 11.100, 56.000],
  ["M5", 11.100, 64.000],
  ["M5", 11.100, 72.000],
  ["M5", 11.100, 8.000],
  ["M5", 11.100, 80.000],
  ["M5", 11.100, 88.000],
  ["M5", 11.100, 96.000],
  ["M5", 16.500, 16.000],
  ["M5", 16.500, 24.000],
  ["M5", 16.500, 32.000],
  ["M5", 16.500, 40.000],
  ["M5", 16.500, 48.000],
  ["M5", 16.500, 56.000],
  ["M5", 16.500, 64.000],
  ["M5", 16.500, 72.000],
  ["M5", 16.500, 8.000],
  ["M5", 16.500, 80.000],
  ["M5", 16.500, 88.000],
  ["M5", 16.500, 96.000],
  ["M5", 21.900, 16.000],
  ["M5", 21.900, 24.000],
  ["M5", 21.900, 32.000],
  ["M5", 21.900, 40.000],
  ["M5", 21.900, 48.000],
  ["M5", 21.900, 56.000],
  ["M5", 21.900, 64.000],
  ["M5", 21.900, 72.000],
  ["M5", 21.900, 8.000],
  ["M5", 21.900, 80.000],
  ["M5", 21.900, 88.000],
  ["M5", 21.900, 96.000],
  ["M5", 27.300, 16.000],
  ["M5", 27.300, 24.000],
  ["M5", 27.300, 32.000],
  ["M5", 27.300, 40.000],
  ["M5", 27.300, 48.000],
  ["M5", 27.300, 56.000],
  ["M5", 27.300, 64.000],
  ["M5", 27.300, 72.000],
  ["M5", 27.300, 8.000],
  ["M5", 27.300, 80.000],
  ["M5", 27.300, 88.000],
  ["M5", 27.300, 96.000],
  ["M5", 32.700, 16.000],
  ["M5", 32.700, 24.000],
  ["M5", 32.700, 32.000],
  ["M5", 32.700, 40.000],
  ["M5", 32.700, 48.000],
  ["M5", 32.700, 56.000],
  ["M5", 32.700, 64.000],
  ["M5", 32.700, 72.000],
  ["M5", 32.700, 8.000],
  ["M5", 32.700, 80.000],
  ["M5", 32.700, 88.000],
  ["M5", 32.700, 96.000],
  ["M5", 38.100, 16.000],
  ["M5", 38.100, 24.000],
  ["M5", 38.100, 32.000],
  ["M5", 38.100, 40.000],
  ["M5", 38.100, 48.000],
  ["M5", 38.100, 56.000],
  ["M5", 38.100, 64.000],
  ["M5", 38.100, 72.000],
  ["M5", 38.100, 8.000],
  ["M5", 38.100, 80.000],
  ["M5", 38.100, 88.000],
  ["M5", 38.100, 96.000],
  ["M5", 5.700, 16.000],
  ["M5", 5.700, 24.000],
  ["M5", 5.700, 32.000],
  ["M5", 5.700, 40.000],
  ["M5", 5.700, 48.000],
  ["M5", 5.700, 56.000],
  ["M5", 5.700, 64.000],
  ["M5", 5.700, 72.000],
  ["M5", 5.700, 8.000],
  ["M5", 5.700, 80.000],
  ["M5", 5.700, 88.000],
  ["M5", 5.700, 96.000]
]
