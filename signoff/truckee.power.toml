# ============================================================================
# truckee.power.toml : bump feed points, written by flow/power_sources.tcl
# ============================================================================

[power.sources]
VDD = [
  ["M9", 8.160, 13.600],
  ["M9", 8.160, 16.800],
  ["M9", 8.160, 20.000],
  ["M9", 8.160, 23.200],
  ["M9", 8.160, 26.400],
  ["M9", 16.160, 13.600],
  ["M9", 16.160, 16.800],
  ["M9", 16.160, 20.000],
  ["M9", 16.160, 23.200],
  ["M9", 16.160, 26.400],
  ["M9", 8.160, 53.600],
  ["M9", 8.160, 56.800],
  ["M9", 8.160, 60.000],
  ["M9", 8.160, 63.200],
  ["M9", 8.160, 66.400],
  ["M9", 16.160, 53.600],
  ["M9", 16.160, 56.800],
  ["M9", 16.160, 60.000],
  ["M9", 16.160, 63.200],
  ["M9", 16.160, 66.400],
  ["M9", 8.160, 93.600],
  ["M9", 8.160, 96.800],
  ["M9", 8.160, 100.000],
  ["M9", 8.160, 103.200],
  ["M9", 8.160, 106.400],
  ["M9", 16.160, 93.600],
  ["M9", 16.160, 96.800],
  ["M9", 16.160, 100.000],
  ["M9", 16.160, 103.200],
  ["M9", 16.160, 106.400],
  ["M9", 8.160, 133.600],
  ["M9", 8.160, 136.800],
  ["M9", 8.160, 140.000],
  ["M9", 8.160, 143.200],
  ["M9", 8.160, 146.400],
  ["M9", 16.160, 133.600],
  ["M9", 16.160, 136.800],
  ["M9", 16.160, 140.000],
  ["M9", 16.160, 143.200],
  ["M9", 16.160, 146.400],
  ["M9", 48.160, 13.600],
  ["M9", 48.160, 16.800],
  ["M9", 48.160, 20.000],
  ["M9", 48.160, 23.200],
  ["M9", 48.160, 26.400],
  ["M9", 56.160, 13.600],
  ["M9", 56.160, 16.800],
  ["M9", 56.160, 20.000],
  ["M9", 56.160, 23.200],
  ["M9", 56.160, 26.400],
  ["M9", 48.160, 53.600],
  ["M9", 48.160, 56.800],
  ["M9", 48.160, 60.000],
  ["M9", 48.160, 63.200],
  ["M9", 48.160, 66.400],
  ["M9", 56.160, 53.600],
  ["M9", 56.160, 56.800],
  ["M9", 56.160, 60.000],
  ["M9", 56.160, 63.200],
  ["M9", 56.160, 66.400],
  ["M9", 48.160, 93.600],
  ["M9", 48.160, 96.800],
  ["M9", 48.160, 100.000],
  ["M9", 48.160, 103.200],
  ["M9", 48.160, 106.400],
  ["M9", 56.160, 93.600],
  ["M9", 56.160, 96.800],
  ["M9", 56.160, 100.000],
  ["M9", 56.160, 103.200],
  ["M9", 56.160, 106.400],
  ["M9", 48.160, 133.600],
  ["M9", 48.160, 136.800],
  ["M9", 48.160, 140.000],
  ["M9", 48.160, 143.200],
  ["M9", 48.160, 146.400],
  ["M9", 56.160, 133.600],
  ["M9", 56.160, 136.800],
  ["M9", 56.160, 140.000],
  ["M9", 56.160, 143.200],
  ["M9", 56.160, 146.400],
  ["M9", 88.160, 13.600],
  ["M9", 88.160, 16.800],
  ["M9", 88.160, 20.000],
  ["M9", 88.160, 23.200],
  ["M9", 88.160, 26.400],
  ["M9", 96.160, 13.600],
  ["M9", 96.160, 16.800],
  ["M9", 96.160, 20.000],
  ["M9", 96.160, 23.200],
  ["M9", 96.160, 26.400],
  ["M9", 88.160, 53.600],
  ["M9", 88.160, 56.800],
  ["M9", 88.160, 60.000],
  ["M9", 88.160, 63.200],
  ["M9", 88.160, 66.400],
  ["M9", 96.160, 53.600],
  ["M9", 96.160, 56.800],
  ["M9", 96.160, 60.000],
  ["M9", 96.160, 63.200],
  ["M9", 96.160, 66.400],
  ["M9", 88.160, 93.600],
  ["M9", 88.160, 96.800],
  ["M9", 88.160, 100.000],
  ["M9", 88.160, 103.200],
  ["M9", 88.160, 106.400],
  ["M9", 96.160, 93.600],
  ["M9", 96.160, 96.800],
  ["M9", 96.160, 100.000],
  ["M9", 96.160, 103.200],
  ["M9", 96.160, 106.400],
  ["M9", 88.160, 133.600],
  ["M9", 88.160, 136.800],
  ["M9", 88.160, 140.000],
  ["M9", 88.160, 143.200],
  ["M9", 88.160, 146.400],
  ["M9", 96.160, 133.600],
  ["M9", 96.160, 136.800],
  ["M9", 96.160, 140.000],
  ["M9", 96.160, 143.200],
  ["M9", 96.160, 146.400],
  ["M9", 128.160, 13.600],
  ["M9", 128.160, 16.800],
  ["M9", 128.160, 20.000],
  ["M9", 128.160, 23.200],
  ["M9", 128.160, 26.400],
  ["M9", 136.160, 13.600],
  ["M9", 136.160, 16.800],
  ["M9", 136.160, 20.000],
  ["M9", 136.160, 23.200],
  ["M9", 136.160, 26.400],
  ["M9", 128.160, 53.600],
  ["M9", 128.160, 56.800],
  ["M9", 128.160, 60.000],
  ["M9", 128.160, 63.200],
  ["M9", 128.160, 66.400],
  ["M9", 136.160, 53.600],
  ["M9", 136.160, 56.800],
  ["M9", 136.160, 60.000],
  ["M9", 136.160, 63.200],
  ["M9", 136.160, 66.400],
  ["M9", 128.160, 93.600],
  ["M9", 128.160, 96.800],
  ["M9", 128.160, 100.000],
  ["M9", 128.160, 103.200],
  ["M9", 128.160, 106.400],
  ["M9", 136.160, 93.600],
  ["M9", 136.160, 96.800],
  ["M9", 136.160, 100.000],
  ["M9", 136.160, 103.200],
  ["M9", 136.160, 106.400],
  ["M9", 128.160, 133.600],
  ["M9", 128.160, 136.800],
  ["M9", 128.160, 140.000],
  ["M9", 128.160, 143.200],
  ["M9", 128.160, 146.400],
  ["M9", 136.160, 133.600],
  ["M9", 136.160, 136.800],
  ["M9", 136.160, 140.000],
  ["M9", 136.160, 143.200],
  ["M9", 136.160, 146.400],
  ["M9", 168.160, 13.600],
  ["M9", 168.160, 16.800],
  ["M9", 168.160, 20.000],
  ["M9", 168.160, 23.200],
  ["M9", 168.160, 26.400],
  ["M9", 176.160, 13.600],
  ["M9", 176.160, 16.800],
  ["M9", 176.160, 20.000],
  ["M9", 176.160, 23.200],
  ["M9", 176.160, 26.400],
  ["M9", 168.160, 53.600],
  ["M9", 168.160, 56.800],
  ["M9", 168.160, 60.000],
  ["M9", 168.160, 63.200],
  ["M9", 168.160, 66.400],
  ["M9", 176.160, 53.600],
  ["M9", 176.160, 56.800],
  ["M9", 176.160, 60.000],
  ["M9", 176.160, 63.200],
  ["M9", 176.160, 66.400],
  ["M9", 168.160, 93.600],
  ["M9", 168.160, 96.800],
  ["M9", 168.160, 100.000],
  ["M9", 168.160, 103.200],
  ["M9", 168.160, 106.400],
  ["M9", 176.160, 93.600],
  ["M9", 176.160, 96.800],
  ["M9", 176.160, 100.000],
  ["M9", 176.160, 103.200],
  ["M9", 176.160, 106.400],
  ["M9", 168.160, 133.600],
  ["M9", 168.160, 136.800],
  ["M9", 168.160, 140.000],
  ["M9", 168.160, 143.200],
  ["M9", 168.160, 146.400],
  ["M9", 176.160, 133.600],
  ["M9", 176.160, 136.800],
  ["M9", 176.160, 140.000],
  ["M9", 176.160, 143.200],
  ["M9", 176.160, 146.400],
  ["M9", 208.160, 13.600],
  ["M9", 208.160, 16.800],
  ["M9", 208.160, 20.000],
  ["M9", 208.160, 23.200],
  ["M9", 208.160, 26.400],
  ["M9", 216.160, 13.600],
  ["M9", 216.160, 16.800],
  ["M9", 216.160, 20.000],
  ["M9", 216.160, 23.200],
  ["M9", 216.160, 26.400],
  ["M9", 208.160, 53.600],
  ["M9", 208.160, 56.800],
  ["M9", 208.160, 60.000],
  ["M9", 208.160, 63.200],
  ["M9", 208.160, 66.400],
  ["M9", 216.160, 53.600],
  ["M9", 216.160, 56.800],
  ["M9", 216.160, 60.000],
  ["M9", 216.160, 63.200],
  ["M9", 216.160, 66.400],
  ["M9", 208.160, 93.600],
  ["M9", 208.160, 96.800],
  ["M9", 208.160, 100.000],
  ["M9", 208.160, 103.200],
  ["M9", 208.160, 106.400],
  ["M9", 216.160, 93.600],
  ["M9", 216.160, 96.800],
  ["M9", 216.160, 100.000],
  ["M9", 216.160, 103.200],
  ["M9", 216.160, 106.400],
  ["M9", 208.160, 133.600],
  ["M9", 208.160, 136.800],
  ["M9", 208.160, 140.000],
  ["M9", 208.160, 143.200],
  ["M9", 208.160, 146.400],
  ["M9", 216.160, 133.600],
  ["M9", 216.160, 136.800],
  ["M9", 216.160, 140.000],
  ["M9", 216.160, 143.200],
  ["M9", 216.160, 146.400],
  ["M9", 248.160, 13.600],
  ["M9", 248.160, 16.800],
  ["M9", 248.160, 20.000],
  ["M9", 248.160, 23.200],
  ["M9", 248.160, 26.400],
  ["M9", 256.160, 13.600],
  ["M9", 256.160, 16.800],
  ["M9", 256.160, 20.000],
  ["M9", 256.160, 23.200],
  ["M9", 256.160, 26.400],
  ["M9", 248.160, 53.600],
  ["M9", 248.160, 56.800],
  ["M9", 248.160, 60.000],
  ["M9", 248.160, 63.200],
  ["M9", 248.160, 66.400],
  ["M9", 256.160, 53.600],
  ["M9", 256.160, 56.800],
  ["M9", 256.160, 60.000],
  ["M9", 256.160, 63.200],
  ["M9", 256.160, 66.400],
  ["M9", 248.160, 93.600],
  ["M9", 248.160, 96.800],
  ["M9", 248.160, 100.000],
  ["M9", 248.160, 103.200],
  ["M9", 248.160, 106.400],
  ["M9", 256.160, 93.600],
  ["M9", 256.160, 96.800],
  ["M9", 256.160, 100.000],
  ["M9", 256.160, 103.200],
  ["M9", 256.160, 106.400],
  ["M9", 248.160, 133.600],
  ["M9", 248.160, 136.800],
  ["M9", 248.160, 140.000],
  ["M9", 248.160, 143.200],
  ["M9", 248.160, 146.400],
  ["M9", 256.160, 133.600],
  ["M9", 256.160, 136.800],
  ["M9", 256.160, 140.000],
  ["M9", 256.160, 143.200],
  ["M9", 256.160, 146.400],
]
VSS = [
  ["M9", 28.160, 33.600],
  ["M9", 28.160, 36.800],
  ["M9", 28.160, 40.000],
  ["M9", 28.160, 43.200],
  ["M9", 28.160, 46.400],
  ["M9", 36.160, 33.600],
  ["M9", 36.160, 36.800],
  ["M9", 36.160, 40.000],
  ["M9", 36.160, 43.200],
  ["M9", 36.160, 46.400],
  ["M9", 28.160, 73.600],
  ["M9", 28.160, 76.800],
  ["M9", 28.160, 80.000],
  ["M9", 28.160, 83.200],
  ["M9", 28.160, 86.400],
  ["M9", 36.160, 73.600],
  ["M9", 36.160, 76.800],
  ["M9", 36.160, 80.000],
  ["M9", 36.160, 83.200],
  ["M9", 36.160, 86.400],
  ["M9", 28.160, 113.600],
  ["M9", 28.160, 116.800],
  ["M9", 28.160, 120.000],
  ["M9", 28.160, 123.200],
  ["M9", 28.160, 126.400],
  ["M9", 36.160, 113.600],
  ["M9", 36.160, 116.800],
  ["M9", 36.160, 120.000],
  ["M9", 36.160, 123.200],
  ["M9", 36.160, 126.400],
  ["M9", 28.160, 153.600],
  ["M9", 28.160, 156.800],
  ["M9", 28.160, 160.000],
  ["M9", 28.160, 163.200],
  ["M9", 28.160, 166.400],
  ["M9", 36.160, 153.600],
  ["M9", 36.160, 156.800],
  ["M9", 36.160, 160.000],
  ["M9", 36.160, 163.200],
  ["M9", 36.160, 166.400],
  ["M9", 68.160, 33.600],
  ["M9", 68.160, 36.800],
  ["M9", 68.160, 40.000],
  ["M9", 68.160, 43.200],
  ["M9", 68.160, 46.400],
  ["M9", 76.160, 33.600],
  ["M9", 76.160, 36.800],
  ["M9", 76.160, 40.000],
  ["M9", 76.160, 43.200],
  ["M9", 76.160, 46.400],
  ["M9", 68.160, 73.600],
  ["M9", 68.160, 76.800],
  ["M9", 68.160, 80.000],
  ["M9", 68.160, 83.200],
  ["M9", 68.160, 86.400],
  ["M9", 76.160, 73.600],
  ["M9", 76.160, 76.800],
  ["M9", 76.160, 80.000],
  ["M9", 76.160, 83.200],
  ["M9", 76.160, 86.400],
  ["M9", 68.160, 113.600],
  ["M9", 68.160, 116.800],
  ["M9", 68.160, 120.000],
  ["M9", 68.160, 123.200],
  ["M9", 68.160, 126.400],
  ["M9", 76.160, 113.600],
  ["M9", 76.160, 116.800],
  ["M9", 76.160, 120.000],
  ["M9", 76.160, 123.200],
  ["M9", 76.160, 126.400],
  ["M9", 68.160, 153.600],
  ["M9", 68.160, 156.800],
  ["M9", 68.160, 160.000],
  ["M9", 68.160, 163.200],
  ["M9", 68.160, 166.400],
  ["M9", 76.160, 153.600],
  ["M9", 76.160, 156.800],
  ["M9", 76.160, 160.000],
  ["M9", 76.160, 163.200],
  ["M9", 76.160, 166.400],
  ["M9", 108.160, 33.600],
  ["M9", 108.160, 36.800],
  ["M9", 108.160, 40.000],
  ["M9", 108.160, 43.200],
  ["M9", 108.160, 46.400],
  ["M9", 116.160, 33.600],
  ["M9", 116.160, 36.800],
  ["M9", 116.160, 40.000],
  ["M9", 116.160, 43.200],
  ["M9", 116.160, 46.400],
  ["M9", 108.160, 73.600],
  ["M9", 108.160, 76.800],
  ["M9", 108.160, 80.000],
  ["M9", 108.160, 83.200],
  ["M9", 108.160, 86.400],
  ["M9", 116.160, 73.600],
  ["M9", 116.160, 76.800],
  ["M9", 116.160, 80.000],
  ["M9", 116.160, 83.200],
  ["M9", 116.160, 86.400],
  ["M9", 108.160, 113.600],
  ["M9", 108.160, 116.800],
  ["M9", 108.160, 120.000],
  ["M9", 108.160, 123.200],
  ["M9", 108.160, 126.400],
  ["M9", 116.160, 113.600],
  ["M9", 116.160, 116.800],
  ["M9", 116.160, 120.000],
  ["M9", 116.160, 123.200],
  ["M9", 116.160, 126.400],
  ["M9", 108.160, 153.600],
  ["M9", 108.160, 156.800],
  ["M9", 108.160, 160.000],
  ["M9", 108.160, 163.200],
  ["M9", 108.160, 166.400],
  ["M9", 116.160, 153.600],
  ["M9", 116.160, 156.800],
  ["M9", 116.160, 160.000],
  ["M9", 116.160, 163.200],
  ["M9", 116.160, 166.400],
  ["M9", 148.160, 33.600],
  ["M9", 148.160, 36.800],
  ["M9", 148.160, 40.000],
  ["M9", 148.160, 43.200],
  ["M9", 148.160, 46.400],
  ["M9", 156.160, 33.600],
  ["M9", 156.160, 36.800],
  ["M9", 156.160, 40.000],
  ["M9", 156.160, 43.200],
  ["M9", 156.160, 46.400],
  ["M9", 148.160, 73.600],
  ["M9", 148.160, 76.800],
  ["M9", 148.160, 80.000],
  ["M9", 148.160, 83.200],
  ["M9", 148.160, 86.400],
  ["M9", 156.160, 73.600],
  ["M9", 156.160, 76.800],
  ["M9", 156.160, 80.000],
  ["M9", 156.160, 83.200],
  ["M9", 156.160, 86.400],
  ["M9", 148.160, 113.600],
  ["M9", 148.160, 116.800],
  ["M9", 148.160, 120.000],
  ["M9", 148.160, 123.200],
  ["M9", 148.160, 126.400],
  ["M9", 156.160, 113.600],
  ["M9", 156.160, 116.800],
  ["M9", 156.160, 120.000],
  ["M9", 156.160, 123.200],
  ["M9", 156.160, 126.400],
  ["M9", 148.160, 153.600],
  ["M9", 148.160, 156.800],
  ["M9", 148.160, 160.000],
  ["M9", 148.160, 163.200],
  ["M9", 148.160, 166.400],
  ["M9", 156.160, 153.600],
  ["M9", 156.160, 156.800],
  ["M9", 156.160, 160.000],
  ["M9", 156.160, 163.200],
  ["M9", 156.160, 166.400],
  ["M9", 188.160, 33.600],
  ["M9", 188.160, 36.800],
  ["M9", 188.160, 40.000],
  ["M9", 188.160, 43.200],
  ["M9", 188.160, 46.400],
  ["M9", 196.160, 33.600],
  ["M9", 196.160, 36.800],
  ["M9", 196.160, 40.000],
  ["M9", 196.160, 43.200],
  ["M9", 196.160, 46.400],
  ["M9", 188.160, 73.600],
  ["M9", 188.160, 76.800],
  ["M9", 188.160, 80.000],
  ["M9", 188.160, 83.200],
  ["M9", 188.160, 86.400],
  ["M9", 196.160, 73.600],
  ["M9", 196.160, 76.800],
  ["M9", 196.160, 80.000],
  ["M9", 196.160, 83.200],
  ["M9", 196.160, 86.400],
  ["M9", 188.160, 113.600],
  ["M9", 188.160, 116.800],
  ["M9", 188.160, 120.000],
  ["M9", 188.160, 123.200],
  ["M9", 188.160, 126.400],
  ["M9", 196.160, 113.600],
  ["M9", 196.160, 116.800],
  ["M9", 196.160, 120.000],
  ["M9", 196.160, 123.200],
  ["M9", 196.160, 126.400],
  ["M9", 188.160, 153.600],
  ["M9", 188.160, 156.800],
  ["M9", 188.160, 160.000],
  ["M9", 188.160, 163.200],
  ["M9", 188.160, 166.400],
  ["M9", 196.160, 153.600],
  ["M9", 196.160, 156.800],
  ["M9", 196.160, 160.000],
  ["M9", 196.160, 163.200],
  ["M9", 196.160, 166.400],
  ["M9", 228.160, 33.600],
  ["M9", 228.160, 36.800],
  ["M9", 228.160, 40.000],
  ["M9", 228.160, 43.200],
  ["M9", 228.160, 46.400],
  ["M9", 236.160, 33.600],
  ["M9", 236.160, 36.800],
  ["M9", 236.160, 40.000],
  ["M9", 236.160, 43.200],
  ["M9", 236.160, 46.400],
  ["M9", 228.160, 73.600],
  ["M9", 228.160, 76.800],
  ["M9", 228.160, 80.000],
  ["M9", 228.160, 83.200],
  ["M9", 228.160, 86.400],
  ["M9", 236.160, 73.600],
  ["M9", 236.160, 76.800],
  ["M9", 236.160, 80.000],
  ["M9", 236.160, 83.200],
  ["M9", 236.160, 86.400],
  ["M9", 228.160, 113.600],
  ["M9", 228.160, 116.800],
  ["M9", 228.160, 120.000],
  ["M9", 228.160, 123.200],
  ["M9", 228.160, 126.400],
  ["M9", 236.160, 113.600],
  ["M9", 236.160, 116.800],
  ["M9", 236.160, 120.000],
  ["M9", 236.160, 123.200],
  ["M9", 236.160, 126.400],
  ["M9", 228.160, 153.600],
  ["M9", 228.160, 156.800],
  ["M9", 228.160, 160.000],
  ["M9", 228.160, 163.200],
  ["M9", 228.160, 166.400],
  ["M9", 236.160, 153.600],
  ["M9", 236.160, 156.800],
  ["M9", 236.160, 160.000],
  ["M9", 236.160, 163.200],
  ["M9", 236.160, 166.400],
]
