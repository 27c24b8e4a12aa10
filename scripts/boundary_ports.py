import fnmatch
import re

# PORT GROUPS
# Every port of the cluster falls in exactly one group; a port that none names stops the scripts, so that a new
# port cannot drop out of the figures unseen.
GROUPS = [
    ("samples", "eq_smp, eq_smp_valid", ["eq_smp_valid", "eq_smp[*]"]),
    ("decisions", "eq_dec", ["eq_dec[*]"]),
    ("LLRs", "fec_llr, fec_llr_valid", ["fec_llr_valid", "fec_llr[*]"]),
    ("APB", "apb_p*", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]", "apb_prdata[*]",
                       "apb_pready", "apb_pslverr"]),
    ("power handshake", "pm_pdn_req, pm_pdn_ack, pm_pwr_good", ["pm_pdn_req", "pm_pdn_ack", "pm_pwr_good"]),
    ("resets", "rst_n, apb_rst_n", ["rst_n", "apb_rst_n"]),
    ("scan", "scan_in, scan_out, scan_en, scan_mode", ["scan_in[*]", "scan_out[*]", "scan_en", "scan_mode"]),
    ("clocks", "clk, apb_clk", ["clk", "apb_clk"]),
]

# The modes in which each group is timed at the boundary. Scan ports carry data only in shift, and the always-on
# ports are timed in the low-power mode as well.
GROUP_MODES = {
    "samples": ["func"],
    "decisions": ["func"],
    "LLRs": ["func"],
    "APB": ["func", "lowpower"],
    "power handshake": ["func", "lowpower"],
    "resets": ["func", "lowpower"],
    "scan": ["shift"],
}

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PortError(Exception):
    pass


def group_of(port):
    found = [name for name, _, patterns in GROUPS
             if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)]
    if len(found) != 1:
        raise PortError(f"port {port} is in {len(found)} port groups ({', '.join(found) or 'none'})")
    return found[0]


def bus_sort_key(port):
    match = BIT.match(port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)
