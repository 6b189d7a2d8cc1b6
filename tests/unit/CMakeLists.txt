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

set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS
  ${CMAKE_CURRENT_SOURCE_DIR}/cases.tcl ${CMAKE_CURRENT_SOURCE_DIR}/run.tcl)
execute_process(
  COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/run.tcl -list
  OUTPUT_VARIABLE names
  RESULT_VARIABLE status)
if(NOT status EQUAL 0)
  message(FATAL_ERROR "tests/unit/run.tcl -list failed")
endif()
string(REGEX REPLACE "\n$" "" names "${names}")
string(REPLACE "\n" ";" names "${names}")

foreach(name ${names})
  if(name MATCHES "^checker_(.*)")
    set(test planner_checker.${CMAKE_MATCH_1})
  else()
    set(test planner.${name})
  endif()
  add_test(NAME ${test}
    COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/run.tcl
      -planner ${planner} -work ${CMAKE_CURRENT_BINARY_DIR}/work ${name})
  set_tests_properties(${test} PROPERTIES TIMEOUT 900 LABELS planner)
endforeach()

# Port hop tests, in their own file; its list holds every test, so only its own are taken
set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/ports.tcl)
execute_process(
  COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/ports.tcl -list
  OUTPUT_VARIABLE port_names
  RESULT_VARIABLE status)
if(NOT status EQUAL 0)
  message(FATAL_ERROR "tests/unit/ports.tcl -list failed")
endif()
string(REGEX REPLACE "\n$" "" port_names "${port_names}")
string(REPLACE "\n" ";" port_names "${port_names}")
list(FILTER port_names INCLUDE REGEX "^(checker_)?port_")

foreach(name ${port_names})
  if(name MATCHES "^checker_(.*)")
    set(test planner_checker.${CMAKE_MATCH_1})
  else()
    set(test planner.${name})
  endif()
  add_test(NAME ${test}
    COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/ports.tcl
      -planner ${planner} -work ${CMAKE_CURRENT_BINARY_DIR}/work ${name})
  set_tests_properties(${test} PROPERTIES TIMEOUT 900 LABELS planner)
endforeach()

# Old delay cells on measured hops, in their own file; only its own tests are taken
set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/measured_keep.tcl)
execute_process(
  COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/measured_keep.tcl -list
  OUTPUT_VARIABLE keep_names
  RESULT_VARIABLE status)
if(NOT status EQUAL 0)
  message(FATAL_ERROR "tests/unit/measured_keep.tcl -list failed")
endif()
string(REGEX REPLACE "\n$" "" keep_names "${keep_names}")
string(REPLACE "\n" ";" keep_names "${keep_names}")
list(FILTER keep_names INCLUDE REGEX "^(checker_)?measured_keep")

foreach(name ${keep_names})
  if(name MATCHES "^checker_(.*)")
    set(test planner_checker.${CMAKE_MATCH_1})
  else()
    set(test planner.${name})
  endif()
  add_test(NAME ${test}
    COMMAND ${ALNASL_TCLSH} ${CMAKE_CURRENT_SOURCE_DIR}/measured_keep.tcl
      -planner ${planner} -work ${CMAKE_CURRENT_BINARY_DIR}/work ${name})
  set_tests_properties(${test} PROPERTIES TIMEOUT 900 LABELS planner)
endforeach()
