#!/usr/bin/env bash
# Run every bad-input case through alnasl_scan and check that it stops cleanly: run.sh [CASE...]
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
cases_dir=$root/tests/cases/errors
out_dir=$root/build/small/errors
tool=${ALNASL_TCL:-$root/tcl/alnasl/alnasl.tcl}

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for dir in "$cases_dir"/*/; do names+=("$(basename "$dir")"); done
fi

# A missing tool or build is a failure of every case, never a skip.
if [ ! -f "$tool" ]; then
  echo "run.sh: $tool is missing" >&2
  for name in "${names[@]}"; do echo "FAIL $name: no tool"; done
  exit 1
fi
"$root/tests/cases/small/build.sh" cts plain mixed || {
  echo "run.sh: the small cases did not build" >&2
  exit 1
}

failed=0
for name in "${names[@]}"; do
  case_dir=$cases_dir/$name
  run_dir=$out_dir/$name
  rm -rf "$run_dir"
  mkdir -p "$run_dir"

  if [ ! -f "$case_dir/case.txt" ] || [ ! -f "$case_dir/chains.tcl" ]; then
    echo "FAIL $name: case.txt or chains.tcl missing"
    failed=1
    continue
  fi
  design=$(sed -n 's/^design  *//p' "$case_dir/case.txt")
  stage=$(sed -n 's/^stage  *//p' "$case_dir/case.txt")
  pass=$(sed -n 's/^pass  *//p' "$case_dir/case.txt")
  maker=$(sed -n 's/^database  *//p' "$case_dir/case.txt")
  mapfile -t patterns < <(sed -n 's/^expect  *//p' "$case_dir/case.txt")
  case ${stage:-place} in
    place) base=3_place.odb load=load.tcl ;;
    cts) base=4_cts.odb load=load_cts.tcl ;;
    *) base="" load="" ;;
  esac
  if [ -z "$design" ] || [ -z "$base" ] || [ ${#patterns[@]} -eq 0 ] ||
     [ ! -f "$root/build/small/$design/$load" ]; then
    echo "FAIL $name: case.txt names no built design or no expected message"
    failed=1
    continue
  fi

  # The tool gets a private copy of the database and is told to write its result over that copy,
  # so a write before the checks shows in the copy's hash or time.
  odb=$run_dir/design.odb
  if [ -n "$maker" ]; then
    ERRORS_IN_ODB=$root/build/small/$design/$base ERRORS_OUT_ODB=$odb \
      openroad -exit -no_init -no_splash "$case_dir/$maker" >"$run_dir/database.log" 2>&1
    if [ ! -f "$odb" ]; then
      echo "FAIL $name: $maker wrote no database, see $run_dir/database.log"
      failed=1
      continue
    fi
  else
    cp "$root/build/small/$design/$base" "$odb"
  fi
  hash_before=$(sha256sum <"$odb")
  time_before=$(stat -c %y "$odb")

  cat >"$run_dir/run.tcl" <<EOF
set ::small_case_odb $odb
source $root/build/small/$design/$load
source $tool
if {[catch {alnasl_scan -spec $case_dir/chains.tcl -pass ${pass:-1} -out $run_dir/scan -odb $odb -verilog $run_dir/design.v} message]} {
  puts "run.tcl: stopped: \$message"
} else {
  puts "run.tcl: no error"
}
EOF
  (cd "$root" && timeout 600 openroad -exit -no_init -no_splash "$run_dir/run.tcl") >"$run_dir/run.log" 2>&1
  status=$?

  # The error that alnasl_scan returns must start with alnasl-scan: and name the cause.
  problems=()
  message=$(sed -n 's/^run.tcl: stopped: //p' "$run_dir/run.log" | head -1)
  [ $status -eq 124 ] && problems+=("time-out")
  if grep -q '^run.tcl: no error' "$run_dir/run.log"; then
    problems+=("the tool did not stop")
  elif [ -z "$message" ]; then
    problems+=("the session ended without an error from alnasl_scan (status $status)")
  elif [[ $message != alnasl-scan:* ]]; then
    problems+=("the error does not start with alnasl-scan:")
  fi
  for pattern in "${patterns[@]}"; do
    grep -qiE -- "$pattern" <<<"$message" || problems+=("the error lacks '$pattern'")
  done
  [ "$(sha256sum <"$odb")" = "$hash_before" ] || problems+=("the database changed")
  [ "$(stat -c %y "$odb")" = "$time_before" ] || problems+=("the database was written")
  [ -e "$run_dir/design.v" ] && problems+=("Verilog was written")
  [ -e "$run_dir/scan/plan.txt" ] && problems+=("a plan was written")

  if [ ${#problems[@]} -eq 0 ]; then
    echo "PASS $name: $message"
  else
    echo "FAIL $name: $(printf '%s; ' "${problems[@]}")see $run_dir/run.log"
    failed=1
  fi
done
exit $failed
