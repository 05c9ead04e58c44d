# Written by flow/scripts/power_sources.tcl (make power-sources) from 2_floorplan.odb
# and the bump rule; included by signoff/babol_wme.toml
[power]
sources.VDD = [["M9", 104.800, 100.800], ["M9", 104.800, 102.400], ["M9", 104.800, 104.000], ["M9", 104.800, 105.600], ["M9", 104.800, 107.200], ["M9", 104.800, 12.800], ["M9", 104.800, 14.400], ["M9", 104.800, 16.000], ["M9", 104.800, 17.600], ["M9", 104.800, 19.200], ["M9", 104.800, 20.800], ["M9", 104.800, 22.400], ["M9", 104.800, 24.000], ["M9", 104.800, 25.600], ["M9", 104.800, 27.200], ["M9", 104.800, 52.800], ["M9", 104.800, 54.400], ["M9", 104.800, 56.000], ["M9", 104.800, 57.600], ["M9", 104.800, 59.200], ["M9", 104.800, 60.800], ["M9", 104.800, 62.400], ["M9", 104.800, 64.000], ["M9", 104.800, 65.600], ["M9", 104.800, 67.200], ["M9", 104.800, 92.800], ["M9", 104.800, 94.400], ["M9", 104.800, 96.000], ["M9", 104.800, 97.600], ["M9", 104.800, 99.200], ["M9", 13.600, 100.800], ["M9", 13.600, 102.400], ["M9", 13.600, 104.000], ["M9", 13.600, 105.600], ["M9", 13.600, 107.200], ["M9", 13.600, 12.800], ["M9", 13.600, 14.400], ["M9", 13.600, 16.000], ["M9", 13.600, 17.600], ["M9", 13.600, 19.200], ["M9", 13.600, 20.800], ["M9", 13.600, 22.400], ["M9", 13.600, 24.000], ["M9", 13.600, 25.600], ["M9", 13.600, 27.200], ["M9", 13.600, 52.800], ["M9", 13.600, 54.400], ["M9", 13.600, 56.000], ["M9", 13.600, 57.600], ["M9", 13.600, 59.200], ["M9", 13.600, 60.800], ["M9", 13.600, 62.400], ["M9", 13.600, 64.000], ["M9", 13.600, 65.600], ["M9", 13.600, 67.200], ["M9", 13.600, 92.800], ["M9", 13.600, 94.400], ["M9", 13.600, 96.000], ["M9", 13.600, 97.600], ["M9", 13.600, 99.200], ["M9", 173.600, 12.800], ["M9", 173.600, 14.400], ["M9", 173.600, 16.000], ["M9", 173.600, 17.600], ["M9", 173.600, 19.200], ["M9", 173.600, 20.800], ["M9", 173.600, 22.400], ["M9", 173.600, 24.000], ["M9", 173.600, 25.600], ["M9", 173.600, 27.200], ["M9", 179.200, 12.800], ["M9", 179.200, 14.400], ["M9", 179.200, 16.000], ["M9", 179.200, 17.600], ["M9", 179.200, 19.200], ["M9", 179.200, 20.800], ["M9", 179.200, 22.400], ["M9", 179.200, 24.000], ["M9", 179.200, 25.600], ["M9", 179.200, 27.200], ["M9", 184.800, 12.800], ["M9", 184.800, 14.400], ["M9", 184.800, 16.000], ["M9", 184.800, 17.600], ["M9", 184.800, 19.200], ["M9", 184.800, 20.800], ["M9", 184.800, 22.400], ["M9", 184.800, 24.000], ["M9", 184.800, 25.600], ["M9", 184.800, 27.200], ["M9", 19.200, 100.800], ["M9", 19.200, 102.400], ["M9", 19.200, 104.000], ["M9", 19.200, 105.600], ["M9", 19.200, 107.200], ["M9", 19.200, 12.800], ["M9", 19.200, 14.400], ["M9", 19.200, 16.000], ["M9", 19.200, 17.600], ["M9", 19.200, 19.200], ["M9", 19.200, 20.800], ["M9", 19.200, 22.400], ["M9", 19.200, 24.000], ["M9", 19.200, 25.600], ["M9", 19.200, 27.200], ["M9", 19.200, 52.800], ["M9", 19.200, 54.400], ["M9", 19.200, 56.000], ["M9", 19.200, 57.600], ["M9", 19.200, 59.200], ["M9", 19.200, 60.800], ["M9", 19.200, 62.400], ["M9", 19.200, 64.000], ["M9", 19.200, 65.600], ["M9", 19.200, 67.200], ["M9", 19.200, 92.800], ["M9", 19.200, 94.400], ["M9", 19.200, 96.000], ["M9", 19.200, 97.600], ["M9", 19.200, 99.200], ["M9", 24.800, 100.800], ["M9", 24.800, 102.400], ["M9", 24.800, 104.000], ["M9", 24.800, 105.600], ["M9", 24.800, 107.200], ["M9", 24.800, 12.800], ["M9", 24.800, 14.400], ["M9", 24.800, 16.000], ["M9", 24.800, 17.600], ["M9", 24.800, 19.200], ["M9", 24.800, 20.800], ["M9", 24.800, 22.400], ["M9", 24.800, 24.000], ["M9", 24.800, 25.600], ["M9", 24.800, 27.200], ["M9", 24.800, 52.800], ["M9", 24.800, 54.400], ["M9", 24.800, 56.000], ["M9", 24.800, 57.600], ["M9", 24.800, 59.200], ["M9", 24.800, 60.800], ["M9", 24.800, 62.400], ["M9", 24.800, 64.000], ["M9", 24.800, 65.600], ["M9", 24.800, 67.200], ["M9", 24.800, 92.800], ["M9", 24.800, 94.400], ["M9", 24.800, 96.000], ["M9", 24.800, 97.600], ["M9", 24.800, 99.200], ["M9", 93.600, 100.800], ["M9", 93.600, 102.400], ["M9", 93.600, 104.000], ["M9", 93.600, 105.600], ["M9", 93.600, 107.200], ["M9", 93.600, 12.800], ["M9", 93.600, 14.400], ["M9", 93.600, 16.000], ["M9", 93.600, 17.600], ["M9", 93.600, 19.200], ["M9", 93.600, 20.800], ["M9", 93.600, 22.400], ["M9", 93.600, 24.000], ["M9", 93.600, 25.600], ["M9", 93.600, 27.200], ["M9", 93.600, 52.800], ["M9", 93.600, 54.400], ["M9", 93.600, 56.000], ["M9", 93.600, 57.600], ["M9", 93.600, 59.200], ["M9", 93.600, 60.800], ["M9", 93.600, 62.400], ["M9", 93.600, 64.000], ["M9", 93.600, 65.600], ["M9", 93.600, 67.200], ["M9", 93.600, 92.800], ["M9", 93.600, 94.400], ["M9", 93.600, 96.000], ["M9", 93.600, 97.600], ["M9", 93.600, 99.200], ["M9", 99.200, 100.800], ["M9", 99.200, 102.400], ["M9", 99.200, 104.000], ["M9", 99.200, 105.600], ["M9", 99.200, 107.200], ["M9", 99.200, 12.800], ["M9", 99.200, 14.400], ["M9", 99.200, 16.000], ["M9", 99.200, 17.600], ["M9", 99.200, 19.200], ["M9", 99.200, 20.800], ["M9", 99.200, 22.400], ["M9", 99.200, 24.000], ["M9", 99.200, 25.600], ["M9", 99.200, 27.200], ["M9", 99.200, 52.800], ["M9", 99.200, 54.400], ["M9", 99.200, 56.000], ["M9", 99.200, 57.600], ["M9", 99.200, 59.200], ["M9", 99.200, 60.800], ["M9", 99.200, 62.400], ["M9", 99.200, 64.000], ["M9", 99.200, 65.600], ["M9", 99.200, 67.200], ["M9", 99.200, 92.800], ["M9", 99.200, 94.400], ["M9", 99.200, 96.000], ["M9", 99.200, 97.600], ["M9", 99.200, 99.200]]
sources.VSS = [["M9", 133.600, 100.800], ["M9", 133.600, 102.400], ["M9", 133.600, 104.000], ["M9", 133.600, 105.600], ["M9", 133.600, 107.200], ["M9", 133.600, 12.800], ["M9", 133.600, 14.400], ["M9", 133.600, 16.000], ["M9", 133.600, 17.600], ["M9", 133.600, 19.200], ["M9", 133.600, 20.800], ["M9", 133.600, 22.400], ["M9", 133.600, 24.000], ["M9", 133.600, 25.600], ["M9", 133.600, 27.200], ["M9", 133.600, 52.800], ["M9", 133.600, 54.400], ["M9", 133.600, 56.000], ["M9", 133.600, 57.600], ["M9", 133.600, 59.200], ["M9", 133.600, 60.800], ["M9", 133.600, 62.400], ["M9", 133.600, 64.000], ["M9", 133.600, 65.600], ["M9", 133.600, 67.200], ["M9", 133.600, 92.800], ["M9", 133.600, 94.400], ["M9", 133.600, 96.000], ["M9", 133.600, 97.600], ["M9", 133.600, 99.200], ["M9", 139.200, 100.800], ["M9", 139.200, 102.400], ["M9", 139.200, 104.000], ["M9", 139.200, 105.600], ["M9", 139.200, 107.200], ["M9", 139.200, 12.800], ["M9", 139.200, 14.400], ["M9", 139.200, 16.000], ["M9", 139.200, 17.600], ["M9", 139.200, 19.200], ["M9", 139.200, 20.800], ["M9", 139.200, 22.400], ["M9", 139.200, 24.000], ["M9", 139.200, 25.600], ["M9", 139.200, 27.200], ["M9", 139.200, 52.800], ["M9", 139.200, 54.400], ["M9", 139.200, 56.000], ["M9", 139.200, 57.600], ["M9", 139.200, 59.200], ["M9", 139.200, 60.800], ["M9", 139.200, 62.400], ["M9", 139.200, 64.000], ["M9", 139.200, 65.600], ["M9", 139.200, 67.200], ["M9", 139.200, 92.800], ["M9", 139.200, 94.400], ["M9", 139.200, 96.000], ["M9", 139.200, 97.600], ["M9", 139.200, 99.200], ["M9", 144.800, 100.800], ["M9", 144.800, 102.400], ["M9", 144.800, 104.000], ["M9", 144.800, 105.600], ["M9", 144.800, 107.200], ["M9", 144.800, 12.800], ["M9", 144.800, 14.400], ["M9", 144.800, 16.000], ["M9", 144.800, 17.600], ["M9", 144.800, 19.200], ["M9", 144.800, 20.800], ["M9", 144.800, 22.400], ["M9", 144.800, 24.000], ["M9", 144.800, 25.600], ["M9", 144.800, 27.200], ["M9", 144.800, 52.800], ["M9", 144.800, 54.400], ["M9", 144.800, 56.000], ["M9", 144.800, 57.600], ["M9", 144.800, 59.200], ["M9", 144.800, 60.800], ["M9", 144.800, 62.400], ["M9", 144.800, 64.000], ["M9", 144.800, 65.600], ["M9", 144.800, 67.200], ["M9", 144.800, 92.800], ["M9", 144.800, 94.400], ["M9", 144.800, 96.000], ["M9", 144.800, 97.600], ["M9", 144.800, 99.200], ["M9", 213.600, 12.800], ["M9", 213.600, 14.400], ["M9", 213.600, 16.000], ["M9", 213.600, 17.600], ["M9", 213.600, 19.200], ["M9", 213.600, 20.800], ["M9", 213.600, 22.400], ["M9", 213.600, 24.000], ["M9", 213.600, 25.600], ["M9", 213.600, 27.200], ["M9", 216.175, 100.800], ["M9", 216.175, 52.800], ["M9", 216.175, 54.400], ["M9", 216.175, 56.000], ["M9", 216.175, 57.600], ["M9", 216.175, 59.200], ["M9", 216.175, 60.800], ["M9", 216.175, 62.400], ["M9", 216.175, 64.000], ["M9", 216.175, 65.600], ["M9", 216.175, 67.200], ["M9", 216.175, 92.800], ["M9", 216.175, 94.400], ["M9", 216.175, 96.000], ["M9", 216.175, 97.600], ["M9", 216.175, 99.200], ["M9", 219.200, 12.800], ["M9", 219.200, 14.400], ["M9", 219.200, 16.000], ["M9", 219.200, 17.600], ["M9", 219.200, 19.200], ["M9", 219.200, 20.800], ["M9", 219.200, 22.400], ["M9", 219.200, 24.000], ["M9", 219.200, 25.600], ["M9", 219.200, 27.200], ["M9", 224.800, 100.800], ["M9", 224.800, 102.400], ["M9", 224.800, 104.000], ["M9", 224.800, 105.600], ["M9", 224.800, 107.200], ["M9", 224.800, 12.800], ["M9", 224.800, 14.400], ["M9", 224.800, 16.000], ["M9", 224.800, 17.600], ["M9", 224.800, 19.200], ["M9", 224.800, 20.800], ["M9", 224.800, 22.400], ["M9", 224.800, 24.000], ["M9", 224.800, 25.600], ["M9", 224.800, 27.200], ["M9", 224.800, 52.800], ["M9", 224.800, 54.400], ["M9", 224.800, 56.000], ["M9", 224.800, 57.600], ["M9", 224.800, 59.200], ["M9", 224.800, 60.800], ["M9", 224.800, 62.400], ["M9", 224.800, 64.000], ["M9", 224.800, 65.600], ["M9", 224.800, 67.200], ["M9", 224.800, 92.800], ["M9", 224.800, 94.400], ["M9", 224.800, 96.000], ["M9", 224.800, 97.600], ["M9", 224.800, 99.200], ["M9", 53.600, 100.800], ["M9", 53.600, 102.400], ["M9", 53.600, 104.000], ["M9", 53.600, 105.600], ["M9", 53.600, 107.200], ["M9", 53.600, 12.800], ["M9", 53.600, 14.400], ["M9", 53.600, 16.000], ["M9", 53.600, 17.600], ["M9", 53.600, 19.200], ["M9", 53.600, 20.800], ["M9", 53.600, 22.400], ["M9", 53.600, 24.000], ["M9", 53.600, 25.600], ["M9", 53.600, 27.200], ["M9", 53.600, 52.800], ["M9", 53.600, 54.400], ["M9", 53.600, 56.000], ["M9", 53.600, 57.600], ["M9", 53.600, 59.200], ["M9", 53.600, 60.800], ["M9", 53.600, 62.400], ["M9", 53.600, 64.000], ["M9", 53.600, 65.600], ["M9", 53.600, 67.200], ["M9", 53.600, 92.800], ["M9", 53.600, 94.400], ["M9", 53.600, 96.000], ["M9", 53.600, 97.600], ["M9", 53.600, 99.200], ["M9", 59.200, 100.800], ["M9", 59.200, 102.400], ["M9", 59.200, 104.000], ["M9", 59.200, 105.600], ["M9", 59.200, 107.200], ["M9", 59.200, 12.800], ["M9", 59.200, 14.400], ["M9", 59.200, 16.000], ["M9", 59.200, 17.600], ["M9", 59.200, 19.200], ["M9", 59.200, 20.800], ["M9", 59.200, 22.400], ["M9", 59.200, 24.000], ["M9", 59.200, 25.600], ["M9", 59.200, 27.200], ["M9", 59.200, 52.800], ["M9", 59.200, 54.400], ["M9", 59.200, 56.000], ["M9", 59.200, 57.600], ["M9", 59.200, 59.200], ["M9", 59.200, 60.800], ["M9", 59.200, 62.400], ["M9", 59.200, 64.000], ["M9", 59.200, 65.600], ["M9", 59.200, 67.200], ["M9", 59.200, 92.800], ["M9", 59.200, 94.400], ["M9", 59.200, 96.000], ["M9", 59.200, 97.600], ["M9", 59.200, 99.200], ["M9", 64.800, 100.800], ["M9", 64.800, 102.400], ["M9", 64.800, 104.000], ["M9", 64.800, 105.600], ["M9", 64.800, 107.200], ["M9", 64.800, 12.800], ["M9", 64.800, 14.400], ["M9", 64.800, 16.000], ["M9", 64.800, 17.600], ["M9", 64.800, 19.200], ["M9", 64.800, 20.800], ["M9", 64.800, 22.400], ["M9", 64.800, 24.000], ["M9", 64.800, 25.600], ["M9", 64.800, 27.200], ["M9", 64.800, 52.800], ["M9", 64.800, 54.400], ["M9", 64.800, 56.000], ["M9", 64.800, 57.600], ["M9", 64.800, 59.200], ["M9", 64.800, 60.800], ["M9", 64.800, 62.400], ["M9", 64.800, 64.000], ["M9", 64.800, 65.600], ["M9", 64.800, 67.200], ["M9", 64.800, 92.800], ["M9", 64.800, 94.400], ["M9", 64.800, 96.000], ["M9", 64.800, 97.600], ["M9", 64.800, 99.200]]
sources.VDD_WM = [["M9", 173.600, 100.800], ["M9", 173.600, 102.400], ["M9", 173.600, 104.000], ["M9", 173.600, 55.240], ["M9", 173.600, 56.840], ["M9", 173.600, 58.440], ["M9", 173.600, 60.040], ["M9", 173.600, 61.640], ["M9", 173.600, 63.240], ["M9", 173.600, 64.840], ["M9", 173.600, 66.440], ["M9", 173.600, 92.800], ["M9", 173.600, 94.400], ["M9", 173.600, 96.000], ["M9", 173.600, 97.600], ["M9", 173.600, 99.200], ["M9", 179.200, 100.800], ["M9", 179.200, 102.400], ["M9", 179.200, 104.000], ["M9", 179.200, 55.240], ["M9", 179.200, 56.840], ["M9", 179.200, 58.440], ["M9", 179.200, 60.040], ["M9", 179.200, 61.640], ["M9", 179.200, 63.240], ["M9", 179.200, 64.840], ["M9", 179.200, 66.440], ["M9", 179.200, 92.800], ["M9", 179.200, 94.400], ["M9", 179.200, 96.000], ["M9", 179.200, 97.600], ["M9", 179.200, 99.200], ["M9", 184.800, 100.800], ["M9", 184.800, 102.400], ["M9", 184.800, 104.000], ["M9", 184.800, 55.240], ["M9", 184.800, 56.840], ["M9", 184.800, 58.440], ["M9", 184.800, 60.040], ["M9", 184.800, 61.640], ["M9", 184.800, 63.240], ["M9", 184.800, 64.840], ["M9", 184.800, 66.440], ["M9", 184.800, 92.800], ["M9", 184.800, 94.400], ["M9", 184.800, 96.000], ["M9", 184.800, 97.600], ["M9", 184.800, 99.200]]
