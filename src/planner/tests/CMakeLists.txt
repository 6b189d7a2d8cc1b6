foreach(name logic allocate layout planner pass2 large)
  add_executable(planner_internal_${name} test_${name}.cpp)
  target_link_libraries(planner_internal_${name} PRIVATE alnasl_planner)
  add_test(NAME planner_internal_${name} COMMAND planner_internal_${name})
endforeach()

# Netlist drop: snapshot cases under tests/cases/planner/drop run through the planner binary
find_program(ALNASL_DROP_TCLSH NAMES tclsh8.6 tclsh)
if(NOT ALNASL_DROP_TCLSH)
  message(FATAL_ERROR "the drop tests need tclsh 8.6")
endif()
if(ALNASL_PLAN)
  set(drop_planner ${ALNASL_PLAN})
else()
  set(drop_planner $<TARGET_FILE:alnasl-plan>)
endif()
set(drop_script ${CMAKE_CURRENT_SOURCE_DIR}/drop.tcl)
set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${drop_script}
  ${CMAKE_CURRENT_SOURCE_DIR}/dropcheck.tcl)
execute_process(
  COMMAND ${ALNASL_DROP_TCLSH} ${drop_script} -list
  OUTPUT_VARIABLE drop_names
  RESULT_VARIABLE drop_status)
if(NOT drop_status EQUAL 0)
  message(FATAL_ERROR "src/planner/tests/drop.tcl -list failed")
endif()
string(REGEX REPLACE "\n$" "" drop_names "${drop_names}")
string(REPLACE "\n" ";" drop_names "${drop_names}")
list(FILTER drop_names INCLUDE REGEX "^(checker_)?drop_")
foreach(name ${drop_names})
  if(name MATCHES "^checker_(.*)")
    set(test planner_checker.${CMAKE_MATCH_1})
  else()
    set(test planner.${name})
  endif()
  add_test(NAME ${test}
    COMMAND ${ALNASL_DROP_TCLSH} ${drop_script} -planner ${drop_planner}
      -work ${CMAKE_CURRENT_BINARY_DIR}/drop_work ${name})
  set_tests_properties(${test} PROPERTIES TIMEOUT 120 LABELS planner)
endforeach()

# Port pairs of a fresh pass 1: snapshot cases under tests/cases/planner/pairs
set(pairs_script ${CMAKE_CURRENT_SOURCE_DIR}/pairs.tcl)
set_property(DIRECTORY APPEND PROPERTY CMAKE_CONFIGURE_DEPENDS ${pairs_script})
execute_process(
  COMMAND ${ALNASL_DROP_TCLSH} ${pairs_script} -list
  OUTPUT_VARIABLE pairs_names
  RESULT_VARIABLE pairs_status)
if(NOT pairs_status EQUAL 0)
  message(FATAL_ERROR "src/planner/tests/pairs.tcl -list failed")
endif()
string(REGEX REPLACE "\n$" "" pairs_names "${pairs_names}")
string(REPLACE "\n" ";" pairs_names "${pairs_names}")
list(FILTER pairs_names INCLUDE REGEX "^(checker_)?pairs_")
foreach(name ${pairs_names})
  if(name MATCHES "^checker_(.*)")
    set(test planner_checker.${CMAKE_MATCH_1})
  else()
    set(test planner.${name})
  endif()
  add_test(NAME ${test}
    COMMAND ${ALNASL_DROP_TCLSH} ${pairs_script} -planner ${drop_planner}
      -work ${CMAKE_CURRENT_BINARY_DIR}/pairs_work ${name})
  set_tests_properties(${test} PROPERTIES TIMEOUT 120 LABELS planner)
endforeach()
