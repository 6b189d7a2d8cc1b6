foreach(name logic allocate layout planner pass2 large)
  add_executable(planner_internal_${name} test_${name}.cpp)
  target_link_libraries(planner_internal_${name} PRIVATE alnasl_planner)
  add_test(NAME planner_internal_${name} COMMAND planner_internal_${name})
endforeach()
