# functional port budgets and core_clk period of a locked limits file, in ps,
# as arguments of check_view_budgets.tcl
import sys
import tomllib

GROUPS = {
    "dec_in": ("dec_*", "input_ns"),
    "dec_out": ("dec_*", "output_ns"),
    "redirect": ("redirect_*", "input_ns"),
    "alloc_stall": ("alloc_*", "input_ns"),
    "alloc_slot": ("alloc_*", "output_ns"),
}

with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)

periods = [clock["period_ns"] for clock in limits["timing"]["clock"]
           if clock["name"] == "core_clk" and "func" in clock["modes"]]
if len(periods) != 1:
    sys.exit(f"{sys.argv[1]}: expected one functional period of core_clk, found {len(periods)}")
uncertainty = [clock["uncertainty_ns"] for clock in limits["timing"]["clock"]
               if clock["name"] == "core_clk" and "func" in clock["modes"]][0]

budgets = []
for group, (pattern, key) in GROUPS.items():
    ports = [port for port in limits["timing"]["port"]
             if port["name"] == pattern and "func" in port.get("modes", []) and key in port]
    if len(ports) != 1:
        sys.exit(f"{sys.argv[1]}: expected one {key} budget of {pattern}, found {len(ports)}")
    budgets.append(f"{group}={round(ports[0][key][1] * 1000)}")

hold, setup = (round(value * 1000) for value in uncertainty)
print(f"-period {round(periods[0] * 1000)} -setup_uncertainty {setup} -hold_uncertainty {hold} -budgets {','.join(budgets)}")
