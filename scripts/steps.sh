# the step runner of scripts/ci.sh and scripts/signoff.sh, sourced with $out
# set to the folder of the steps' logs
#
# step NAME COMMAND...  runs the command with its output in $out/NAME.log. Its
# verdict is FAIL where the command exits non-zero or the sign-off command
# printed SIGNOFF FAIL or SIGNOFF ERROR, OPEN where it printed SIGNOFF OPEN,
# and PASS otherwise. The verdict, the time and the log's result lines go to
# $out/NAME.summary and standard output, with the log's last lines on a
# failure; "VERDICT NAME" goes to $out/results.
#
# after INPUT NAME COMMAND...  runs the step only where step INPUT passed, and
# otherwise fails it unrun, so that make does not try a failed stage again for
# each step behind it.
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=PASS
  if [ $status -ne 0 ] || grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log"; then
    verdict=FAIL
  elif grep -q "^SIGNOFF OPEN" "$log"; then
    verdict=OPEN
  fi
  {
    printf "%s  %-22s %5d s\n" $verdict "$name" $((SECONDS - start))
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SKIP) |^SIGNOFF|^figures:" "$log" | sed 's/^/      /'
    if [ $verdict = FAIL ]; then
      tail -n 25 "$log" | sed 's/^/      | /'
    fi
  } > "$out/$name.summary"
  echo "$verdict $name" >> "$out/results"
  cat "$out/$name.summary"
}

after() {
  local input=$1
  local name=$2
  shift 2
  if grep -q "^PASS $input$" "$out/results"; then
    step "$name" "$@"
  else
    printf "FAIL  %-22s     0 s\n      not run, since %s did not pass\n" "$name" "$input" | tee "$out/$name.summary"
    echo "FAIL $name" >> "$out/results"
  fi
}

# the totals of $out/results; fails where a step failed
totals() {
  local passed open failed
  passed=$(grep -c "^PASS" "$out/results")
  open=$(grep -c "^OPEN" "$out/results")
  failed=$(grep -c "^FAIL" "$out/results")
  echo "${passed} passed, ${open} open, ${failed} failed"
  [ "$failed" -eq 0 ]
}
