# nextpnr pre-place script: how the packer fed each shell flop, then stop before placement
#
# A flop takes its data on DI from the LUT of its own slice, or on M from anywhere. Where one
# LUT loads several flops, the packer picks which one shares its slice, and the shared shell
# placement holds only if both images pick the same.
import json
import os

flops = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or name.startswith("u_role."):
        continue
    # The port map iterates only in a plain loop
    data = "-"
    for port, info in cell.ports:
        if str(port) in ("DI", "M") and info.net is not None:
            data = f"{port}={info.net.name}"
    flops[name] = data
with open(os.environ["DGTZ_PACKING_OUT"], "w") as handle:
    json.dump(flops, handle, indent=0, sort_keys=True)
raise RuntimeError(f"PACKING WRITTEN: {len(flops)} shell flops")
