# GDS without dates

# Write the stream again without its dates, so that a rebuild of the same
# layout gives the same file and the level above can compare it by hash
import pya

layout = pya.Layout()
layout.read(gds_file)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: {gds_file} written without dates")
