# Planner tests on snapshot files

if(CMAKE_CURRENT_SOURCE_DIR STREQUAL CMAKE_SOURCE_DIR)
  cmake_minimum_required(VERSION 3.16)
  project(alnasl_planner_tests NONE)
  enable_testing()
endif()

find_program(ALNASL_TCLSH NAMES tclsh8.6 tclsh)
if(NOT ALNASL_TCLSH)
  message(FATAL_ERROR "the planner tests need tclsh 8.6")
endif()

# A planner given on the command line wins over the project's own target.
# Without either, every planner test fails with "no planner binary".
set(ALNASL_PLAN "" CACHE FILEPATH "alnasl-plan binary to test instead of the project's target")
if(ALNASL_PLAN)
  set(planner ${ALNASL_PLAN})
elseif(TARGET alnasl-plan)
  set(planner $<TARGET_FILE:alnasl-plan>)
else()
  message(WARNING "no alnasl-plan target and no ALNASL_PLAN: the planner tests will fail")
  set(planner none)
endif()

# Every test that a Tcl file lists with -list, or those that match a filter,
# run by that file; a checker test is named planner_checker.NAME
function(alnasl_tcl_tests file filter)
  set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/${file})
  execute_process(
    COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/${file} -list
    OUTPUT_VARIABLE names
    RESULT_VARIABLE status)
  if(NOT status EQUAL 0)
    message(FATAL_ERROR "tests/unit/${file} -list failed")
  endif()
  string(REGEX REPLACE "\n$" "" names "${names}")
  string(REPLACE "\n" ";" names "${names}")
  if(filter)
    list(FILTER names INCLUDE REGEX "${filter}")
  endif()
  foreach(name ${names})
    if(name MATCHES "^checker_(.*)")
      set(test planner_checker.${CMAKE_MATCH_1})
    else()
      set(test planner.${name})
    endif()
    add_test(NAME ${test}
      COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/${file}
        -planner ${planner} -work ${CMAKE_CURRENT_BINARY_DIR}/work ${name})
    # The slowest case takes about 30 s on a loaded machine; a planted fault that makes the
    # planner spin must not hold CI for long.
    set_tests_properties(${test} PROPERTIES TIMEOUT 120 LABELS planner)
  endforeach()
endfunction()

set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/cases.tcl)
alnasl_tcl_tests(run.tcl "")

# Port hop tests, old delay cells on measured hops and on hops that the reorder takes apart, and
# the segment moves and kicks of the reorder, each in its own file; their lists hold every test,
# so only their own are taken
alnasl_tcl_tests(ports.tcl "^(checker_)?port_")
alnasl_tcl_tests(measured_keep.tcl "^(checker_)?measured_keep")
alnasl_tcl_tests(moved_cells.tcl "^(checker_)?moved_cells")
alnasl_tcl_tests(segments.tcl "^(checker_)?segments_")
alnasl_tcl_tests(kicks.tcl "^(checker_)?kicks_")
