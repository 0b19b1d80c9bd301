# GDS copy without time stamps
import pya

layout = pya.Layout()
layout.read(input)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"gds_normal: wrote {output} without time stamps")
