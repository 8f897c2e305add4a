#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "vpi_user.h"

#define SIGNALS 2048
#define REPORTED_CHANGES 6

// SIGNALS AND CLOCKS
// Signals are looked up by name at run time, so a signal that the RTL no longer has is reported by the testbench
// instead of stopping the compilation.
static vpiHandle signal_handle[SIGNALS];
static char *signal_name[SIGNALS];
static int signal_domain[SIGNALS];
static int signal_watched[SIGNALS];
static int signals;

static vpiHandle clock_handle[2];
static char *clock_name[2];
static int armed[2];
static int changes[2];
static char case_label[512];
static char value_text[4096];

static int add_signal(vpiHandle handle, const char *name) {
  if (signals == SIGNALS) {
    vpi_printf("FAIL watch: more than %d signals\n", SIGNALS);
    return -1;
  }
  signal_handle[signals] = handle;
  signal_name[signals] = strdup(name);
  signal_domain[signals] = -1;
  return signals++;
}

int crossing_find(const char *path) {
  vpiHandle handle;
  for (int index = 0; index < signals; index++) {
    if (strcmp(signal_name[index], path) == 0) {
      return index;
    }
  }
  handle = vpi_handle_by_name((PLI_BYTE8 *)path, NULL);
  if (handle == NULL) {
    return -1;
  }
  return add_signal(handle, path);
}

// value as binary text, x and z included
const char *crossing_bits(int index) {
  s_vpi_value value = {vpiBinStrVal};
  if (index < 0 || index >= signals) {
    return "";
  }
  vpi_get_value(signal_handle[index], &value);
  snprintf(value_text, sizeof value_text, "%s", value.value.str);
  return value_text;
}

// value as an integer, -1 while any bit is unknown
int crossing_read(int index) {
  const char *bits = crossing_bits(index);
  int result = 0;
  if (*bits == '\0' || strlen(bits) > 30) {
    return -1;
  }
  for (; *bits != '\0'; bits++) {
    if (*bits != '0' && *bits != '1') {
      return -1;
    }
    result = 2 * result + (*bits - '0');
  }
  return result;
}

// LOW PHASE WATCH
static double now_ns(p_vpi_time time) {
  double ticks = ldexp((double)time->high, 32) + (double)time->low;
  return ticks * pow(10.0, vpi_get(vpiTimePrecision, NULL) + 9);
}

static PLI_INT32 signal_changed(p_cb_data data) {
  int index = (int)(intptr_t)data->user_data;
  int domain = signal_domain[index];
  s_vpi_value clock = {vpiScalarVal};
  if (!armed[domain]) {
    return 0;
  }
  vpi_get_value(clock_handle[domain], &clock);
  if (clock.value.scalar != vpi0) {
    return 0;
  }
  changes[domain]++;
  if (changes[domain] <= REPORTED_CHANGES) {
    vpi_printf("FAIL %s: %s changed to %s at %.3f ns while %s was low\n", case_label, signal_name[index],
               data->value->value.str, now_ns(data->time), clock_name[domain]);
  }
  return 0;
}

int crossing_clock(int domain, const char *path) {
  clock_handle[domain] = vpi_handle_by_name((PLI_BYTE8 *)path, NULL);
  clock_name[domain] = strdup(path);
  return clock_handle[domain] != NULL;
}

int crossing_watch(int index, int domain) {
  static s_vpi_time time = {vpiSimTime};
  static s_vpi_value value = {vpiBinStrVal};
  s_cb_data callback = {0};
  if (index < 0 || index >= signals || clock_handle[domain] == NULL) {
    return 0;
  }
  if (signal_watched[index]) {
    return 1;
  }
  signal_domain[index] = domain;
  signal_watched[index] = 1;
  callback.reason = cbValueChange;
  callback.cb_rtn = signal_changed;
  callback.obj = signal_handle[index];
  callback.time = &time;
  callback.value = &value;
  callback.user_data = (PLI_BYTE8 *)(intptr_t)index;
  return vpi_register_cb(&callback) != NULL;
}

// CLOCK GATES
// Every instance of the gate module below the scope, inside generate blocks too, has its enable port watched.
static int watch_gates(vpiHandle scope, const char *module, const char *port, int domain) {
  int found = 0;
  vpiHandle iterator;
  vpiHandle child;
  char path[1024];

  iterator = vpi_iterate(vpiModule, scope);
  while (iterator != NULL && (child = vpi_scan(iterator)) != NULL) {
    if (strcmp(vpi_get_str(vpiDefName, child), module) == 0) {
      snprintf(path, sizeof path, "%s.%s", vpi_get_str(vpiFullName, child), port);
      int index = crossing_find(path);
      if (index < 0) {
        vpi_printf("FAIL watch: %s has no port %s\n", vpi_get_str(vpiFullName, child), port);
        return -1;
      }
      crossing_watch(index, domain);
      found++;
    } else {
      int below = watch_gates(child, module, port, domain);
      if (below < 0) {
        return -1;
      }
      found += below;
    }
  }

  iterator = vpi_iterate(vpiInternalScope, scope);
  while (iterator != NULL && (child = vpi_scan(iterator)) != NULL) {
    if (vpi_get(vpiType, child) != vpiModule) {
      int below = watch_gates(child, module, port, domain);
      if (below < 0) {
        return -1;
      }
      found += below;
    }
  }
  return found;
}

// gates found, or -1 for a missing scope or port
int crossing_watch_gates(const char *scope, const char *module, const char *port, int domain) {
  vpiHandle handle = vpi_handle_by_name((PLI_BYTE8 *)scope, NULL);
  if (handle == NULL) {
    vpi_printf("FAIL watch: no scope %s\n", scope);
    return -1;
  }
  return watch_gates(handle, module, port, domain);
}

// CASES
void crossing_label(const char *text) {
  snprintf(case_label, sizeof case_label, "%s", text);
}

void crossing_arm(int domain, int on) {
  armed[domain] = on;
  if (on) {
    changes[domain] = 0;
  }
}

int crossing_changes(int domain) {
  return changes[domain];
}
