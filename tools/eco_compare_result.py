# =============================================================================
# eco_compare_result.py : eqcheck's comparison report as a neutral result
# =============================================================================

import json
import sys

report_path, result_path = sys.argv[1], sys.argv[2]

try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    sys.exit("%s: no comparison report: %s" % (report_path, error))
if not isinstance(report, dict):
    sys.exit("%s: not a comparison report" % report_path)

# Verdict
# The job file makes the frozen netlist eqcheck's golden design and the
# patched one its candidate, so golden is the start and candidate the patched.
verdict = report.get("verdict")
comparison = report.get("comparison") or {}
if verdict == "EQUIVALENT":
    result = {"changed": False, "points": [], "truncated": False}
elif verdict == "NOT-EQUIVALENT":
    differences = comparison.get("differences")
    if not isinstance(differences, list):
        sys.exit("%s: verdict %s without a list of differences" % (report_path, verdict))
    if comparison.get("differences_truncated") is not False:
        sys.exit("%s: the list of differences was cut short (differences_truncated %s)"
                 % (report_path, comparison.get("differences_truncated")))
    if comparison.get("differences_found") != len(differences):
        sys.exit("%s: %s differences found, %d listed"
                 % (report_path, comparison.get("differences_found"), len(differences)))
    points = []
    for difference in differences:
        golden, candidate = difference.get("golden"), difference.get("candidate")
        if not isinstance(golden, str) or not isinstance(candidate, str):
            sys.exit("%s: difference %s names no golden and candidate point"
                     % (report_path, difference.get("index")))
        points.append({"start": golden, "patched": candidate})
    result = {"changed": True, "points": points, "truncated": False}
else:
    sys.exit("%s: verdict %s, neither EQUIVALENT nor NOT-EQUIVALENT" % (report_path, verdict))

with open(result_path, "w") as out:
    json.dump(result, out, indent=1)
    out.write("\n")
