# sourced by the run scripts: grade_period LEVEL prints the core period in ns of
# the grade that GRADE names, from the level's design file
grade_period() {
  local design
  case ${GRADE-} in
    mission) design=$root/designs/$1.json ;;
    fast) design=$root/designs/$1_1250.json ;;
    "")
      echo "$(basename "$0"): GRADE is not set (mission or fast)" >&2
      return 1
      ;;
    *)
      echo "$(basename "$0"): unknown grade '$GRADE' (mission or fast)" >&2
      return 1
      ;;
  esac
  python3 - "$design" <<'PY'
import json, sys
clock = json.load(open(sys.argv[1]))["clocks"][0]
if clock.get("port") != "core_clk" or not clock.get("period_ns"):
    sys.exit("%s: clocks[0] is not core_clk with a period" % sys.argv[1])
print(clock["period_ns"])
PY
}
