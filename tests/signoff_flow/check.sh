#!/bin/bash
# ----------------------------------------------------------------------------
# check.sh
# Control flow of make signoff, with every step replaced by a stand-in
# ----------------------------------------------------------------------------
# Usage: tests/signoff_flow/check.sh MAKEFILE WORK
#
# The sign-off recipe of MAKEFILE is run in WORK with each sign-off run and
# each sub-make replaced by a stand-in that takes a second, records its
# call, and fails when its arguments name the step in MOCK_FAIL. A finished
# ECO step leaves its variant's final stamp, as the real ones do. Three
# cases are judged from the step times that the recipe writes and from its
# exit status: every step passes; revision B fails; change C1 on the base
# fails. The check fails when the recipe cannot be turned into the stand-in
# form, since it would then judge nothing.

set -u
makefile=$(realpath "$1")
work=$2
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

cat > mock <<'MOCK'
#!/bin/bash
echo "$*" >> calls.log
sleep 1
case " $* " in *" $MOCK_FAIL "*) exit 1 ;; esac
case "$1" in
  revb)     mkdir -p build/flow/stamps/revb && touch build/flow/stamps/revb/final.done ;;
  c1-synth) mkdir -p build/flow/stamps/c1 && touch build/flow/stamps/c1/final.done ;;
  revb-c1)  [ -e build/flow/stamps/revb/final.done ] || exit 1
            mkdir -p build/flow/stamps/revb_c1 && touch build/flow/stamps/revb_c1/final.done ;;
esac
exit 0
MOCK
chmod +x mock

{ echo 'FLOW_WORK := build/flow'
  sed -e '/^include /d' \
      -e 's/^signoff: handoff$/signoff:/' \
      -e 's|signoff run signoff/$(1).toml -j 8 --record|./mock signoff-$(2)|' \
      -e 's|\$(MAKE) --no-print-directory |./mock |g' \
      -e 's|^\t@\$(ORFS) elapsed .*|\t@true|' "$makefile"; } > Makefile

failed=0
fail() { echo "FAIL  $*"; failed=1; }

# The stand-in must reach every step: no real sign-off run or sub-make left
if grep -q 'signoff run\|\$(MAKE)\|\$(ORFS)' <(sed -n '/^define step/,$p' Makefile); then
  fail "the recipe has a step that the stand-in does not replace"
fi
grep -q '^signoff:$' Makefile || fail "no signoff target without prerequisites"

# $1: case, $2: step that fails, $3: expected exit status (0 or nonzero),
# $4: steps that must pass (a colon for the space in a step's name), $5: variants whose checks must not run
run_case() {
  rm -rf build calls.log
  mkdir -p build/flow/stamps/base
  touch build/flow/stamps/base/final.done
  MOCK_FAIL=$2 timeout 300 make -s signoff > make.log 2>&1
  local status=$?
  local times=build/signoff_times.txt
  if [ ! -s $times ]; then
    fail "$1: no step times written"
    return
  fi
  if [ "$3" = 0 ] && [ $status -ne 0 ]; then fail "$1: exit status $status, expected 0"; fi
  if [ "$3" != 0 ] && [ $status -eq 0 ]; then fail "$1: exit status 0 after a failed step"; fi
  for step in $4; do
    grep -q "  ok  $(echo $step | tr : ' ')\$" $times || fail "$1: step '$step' did not pass"
  done
  for variant in $5; do
    grep -q "  not run  checks of $variant\$" $times || fail "$1: checks of $variant were not held back"
    grep -Eq "^signoff-$variant( |\$)|FLOW_VARIANT=$variant( |\$)" calls.log && fail "$1: a check of $variant ran"
  done
  echo "case $1: exit status $status, $(grep -c '  ok  ' $times) steps passed, $(grep -c '  failed  ' $times) failed"
}

all="signoff:base scan-flush:base own-checks:base scan-flush-fault revb handoff-revb
     signoff:revb scan-flush:revb own-checks:revb c1 handoff-c1 signoff:c1 scan-flush:c1
     own-checks:c1 revb-c1 handoff-revb-c1 signoff:revb_c1 scan-flush:revb_c1 own-checks:revb_c1"
run_case "every step passes" none 0 "$all" ""
run_case "revision B fails" revb 1 \
  "signoff:base scan-flush:base own-checks:base scan-flush-fault c1 signoff:c1 own-checks:c1" "revb revb_c1"
run_case "C1 on the base fails" c1-synth 1 \
  "signoff:base scan-flush-fault revb signoff:revb revb-c1 signoff:revb_c1" "c1"

if [ $failed -ne 0 ]; then
  echo "SIGNOFF FLOW FAIL"
  exit 1
fi
echo "SIGNOFF FLOW PASS"
